.. written by scripts/handoff_compare.tcl (make s160-handoff), layout of commit f2c572b with uncommitted changes

Sign-off figures from ``build/signoff/chabazite_s160/report.json``.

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
     - 0.3860
     - 0.3860
     - 0.2046
     - 0.2046
     - 0.0 ps
   * - func
     - fast
     - 2.2269
     - 2.2269
     - 0.0776
     - 0.0776
     - 0.0 ps
   * - shift
     - slow
     - 27.3120
     - 27.3122
     - 0.3128
     - 0.3128
     - 0.2 ps
   * - shift
     - fast
     - 28.8812
     - 28.8817
     - 0.0475
     - 0.0475
     - 0.5 ps
   * - capture
     - slow
     - 24.8226
     - 24.8224
     - 0.3127
     - 0.3127
     - 0.2 ps
   * - capture
     - fast
     - 27.8124
     - 27.8119
     - 0.0475
     - 0.0475
     - 0.5 ps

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
     - 2.519 to 2.721
     - 1.119 to 1.177
     - 0.45
   * - func
     - clk_smp
     - 33
     - 3.147 to 3.557
     - 1.316 to 1.476
     - 0.42
   * - func
     - clk_ring
     - 17
     - 2.267 to 2.517
     - 0.943 to 1.062
     - 0.43
   * - shift
     - scan_clk
     - 62
     - 2.398 to 4.049
     - 0.998 to 1.603
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.398 to 4.049
     - 0.998 to 1.603
     - 0.44
