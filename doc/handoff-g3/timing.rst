.. written by scripts/handoff_compare.tcl (make g3-handoff), layout of commit 0d28d6e with uncommitted changes

Sign-off figures from ``build/signoff/chabazite_g3/report.json``.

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
     - 0.2714
     - 0.2714
     - 0.1897
     - 0.1897
     - 0.0 ps
   * - func
     - fast
     - 2.7040
     - 2.6975
     - 0.0733
     - 0.0733
     - 6.5 ps
   * - shift
     - slow
     - 27.0734
     - 27.0658
     - 0.2405
     - 0.2405
     - 7.6 ps
   * - shift
     - fast
     - 28.6999
     - 28.7076
     - 0.0733
     - 0.0733
     - 7.7 ps
   * - capture
     - slow
     - 24.1808
     - 24.1884
     - 0.2405
     - 0.2405
     - 7.6 ps
   * - capture
     - fast
     - 27.6663
     - 27.6586
     - 0.0733
     - 0.0733
     - 7.7 ps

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
     - 3.043 to 3.322
     - 1.366 to 1.479
     - 0.45
   * - func
     - clk_smp
     - 33
     - 3.672 to 4.736
     - 1.527 to 1.970
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.844 to 3.083
     - 1.242 to 1.317
     - 0.44
   * - shift
     - scan_clk
     - 62
     - 2.977 to 4.869
     - 1.298 to 2.027
     - 0.45
   * - capture
     - scan_clk
     - 62
     - 2.977 to 4.869
     - 1.298 to 2.027
     - 0.45
