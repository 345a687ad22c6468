.. written by scripts/handoff_compare.tcl (make g2-handoff), layout of commit 340973e with uncommitted changes

Sign-off figures from ``build/signoff/chabazite_g2/report.json``.

.. list-table:: worst slack in ns, hand-off views in sta and sign-off
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - largest difference
   * - func
     - slow
     - 0.4107
     - 0.4107
     - 0.2011
     - 0.2011
     - 0.0 ps
   * - func
     - fast
     - 2.7966
     - 2.7945
     - 0.0742
     - 0.0742
     - 2.1 ps
   * - shift
     - slow
     - 27.6276
     - 27.6281
     - 0.2995
     - 0.2994
     - 0.5 ps
   * - shift
     - fast
     - 28.9394
     - 28.9391
     - 0.0898
     - 0.0898
     - 0.3 ps
   * - capture
     - slow
     - 24.6588
     - 24.6571
     - 0.2994
     - 0.2994
     - 1.7 ps
   * - capture
     - fast
     - 27.6867
     - 27.6864
     - 0.0898
     - 0.0898
     - 0.3 ps

.. list-table:: clock-to-output of the timing views in ns, at the smallest load of their tables (0.00100 pF)
   :header-rows: 1

   * - mode
     - clock
     - outputs
     - slow
     - fast
     - largest fast to slow
   * - func
     - clk_mod
     - 4
     - 2.616 to 3.011
     - 1.135 to 1.261
     - 0.43
   * - func
     - clk_smp
     - 33
     - 3.325 to 3.687
     - 1.395 to 1.548
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.537 to 2.665
     - 1.066 to 1.097
     - 0.42
   * - shift
     - scan_clk
     - 62
     - 2.669 to 4.013
     - 1.122 to 1.604
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.669 to 4.013
     - 1.122 to 1.604
     - 0.43
