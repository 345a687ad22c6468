.. written by scripts/handoff_compare.tcl (make s160-handoff), layout of commit c3599e4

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
     - 0.3246
     - 0.3246
     - 0.1811
     - 0.1811
     - 0.0 ps
   * - func
     - fast
     - 2.1856
     - 2.1856
     - 0.0700
     - 0.0700
     - 0.0 ps
   * - shift
     - slow
     - 27.3951
     - 27.3941
     - 0.3071
     - 0.3071
     - 1.0 ps
   * - shift
     - fast
     - 28.9062
     - 28.9070
     - 0.0700
     - 0.0700
     - 0.8 ps
   * - capture
     - slow
     - 24.5123
     - 24.5132
     - 0.3070
     - 0.3070
     - 0.9 ps
   * - capture
     - fast
     - 27.7560
     - 27.7552
     - 0.0700
     - 0.0700
     - 0.8 ps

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
     - 2.670 to 3.254
     - 1.168 to 1.360
     - 0.44
   * - func
     - clk_smp
     - 33
     - 3.385 to 3.677
     - 1.413 to 1.543
     - 0.42
   * - func
     - clk_ring
     - 17
     - 2.528 to 2.793
     - 1.062 to 1.140
     - 0.42
   * - shift
     - scan_clk
     - 62
     - 2.659 to 4.256
     - 1.118 to 1.686
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.659 to 4.256
     - 1.118 to 1.686
     - 0.43
