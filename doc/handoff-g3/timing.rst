.. written by scripts/handoff_compare.tcl (make g3-handoff), layout of commit 4530a20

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
     - 0.9431
     - 0.9431
     - 0.2100
     - 0.2100
     - 0.0 ps
   * - func
     - fast
     - 2.8917
     - 2.8918
     - 0.0480
     - 0.0480
     - 0.1 ps
   * - shift
     - slow
     - 27.4197
     - 27.4165
     - 0.3137
     - 0.3137
     - 3.2 ps
   * - shift
     - fast
     - 28.9409
     - 28.9442
     - 0.0480
     - 0.0480
     - 3.3 ps
   * - capture
     - slow
     - 24.3077
     - 24.3108
     - 0.3137
     - 0.3137
     - 3.1 ps
   * - capture
     - fast
     - 27.6742
     - 27.6708
     - 0.0480
     - 0.0480
     - 3.4 ps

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
     - 2.649 to 3.119
     - 1.151 to 1.293
     - 0.43
   * - func
     - clk_smp
     - 33
     - 3.314 to 3.548
     - 1.421 to 1.502
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.601 to 2.831
     - 1.086 to 1.168
     - 0.42
   * - shift
     - scan_clk
     - 62
     - 2.734 to 4.212
     - 1.142 to 1.667
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.734 to 4.212
     - 1.142 to 1.667
     - 0.43
