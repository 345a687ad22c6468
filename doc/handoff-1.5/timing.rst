.. written by scripts/handoff_compare.tcl (make lp-handoff), layout of commit 16912dd

Sign-off figures from ``build/signoff/chabazite_lp/report.json``.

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
     - 0.3304
     - 0.3304
     - 0.2134
     - 0.2134
     - 0.0 ps
   * - func
     - fast
     - 2.1921
     - 2.1936
     - 0.0717
     - 0.0717
     - 1.5 ps
   * - shift
     - slow
     - 27.4777
     - 27.4782
     - 0.3030
     - 0.3030
     - 0.5 ps
   * - shift
     - fast
     - 28.9621
     - 28.9618
     - 0.0718
     - 0.0710
     - 0.8 ps
   * - capture
     - slow
     - 24.6783
     - 24.6778
     - 0.3029
     - 0.3029
     - 0.5 ps
   * - capture
     - fast
     - 27.8504
     - 27.8507
     - 0.0717
     - 0.0710
     - 0.7 ps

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
     - 2.557 to 3.187
     - 1.116 to 1.327
     - 0.44
   * - func
     - clk_smp
     - 33
     - 3.386 to 3.759
     - 1.428 to 1.574
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.517 to 2.778
     - 1.070 to 1.152
     - 0.43
   * - shift
     - scan_clk
     - 62
     - 2.644 to 4.130
     - 1.126 to 1.641
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.644 to 4.130
     - 1.126 to 1.641
     - 0.43
