.. written by scripts/handoff_compare.tcl (make g3-handoff), layout of commit 340973e with uncommitted changes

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
     - 0.6749
     - 0.6748
     - 0.2050
     - 0.2050
     - 0.1 ps
   * - func
     - fast
     - 2.7414
     - 2.7411
     - 0.0903
     - 0.0903
     - 0.3 ps
   * - shift
     - slow
     - 27.4057
     - 27.4040
     - 0.3102
     - 0.3086
     - 1.7 ps
   * - shift
     - fast
     - 28.8345
     - 28.8330
     - 0.0904
     - 0.0903
     - 1.5 ps
   * - capture
     - slow
     - 24.0759
     - 24.0777
     - 0.3102
     - 0.3086
     - 1.8 ps
   * - capture
     - fast
     - 27.6364
     - 27.6350
     - 0.0903
     - 0.0903
     - 1.4 ps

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
     - 2.650 to 2.803
     - 1.123 to 1.181
     - 0.43
   * - func
     - clk_smp
     - 33
     - 3.358 to 3.646
     - 1.434 to 1.562
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.616 to 2.944
     - 1.077 to 1.172
     - 0.42
   * - shift
     - scan_clk
     - 62
     - 2.729 to 4.260
     - 1.133 to 1.705
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.729 to 4.260
     - 1.133 to 1.705
     - 0.43
