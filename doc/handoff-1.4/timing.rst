.. written by scripts/handoff_compare.tcl (make s160-handoff), layout of commit 722e9d6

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
     - 0.4839
     - 0.4839
     - 0.2036
     - 0.2036
     - 0.0 ps
   * - func
     - fast
     - 2.1317
     - 2.1318
     - 0.0761
     - 0.0761
     - 0.1 ps
   * - shift
     - slow
     - 27.4687
     - 27.4726
     - 0.3217
     - 0.3217
     - 3.9 ps
   * - shift
     - fast
     - 28.9417
     - 28.9397
     - 0.0701
     - 0.0701
     - 2.0 ps
   * - capture
     - slow
     - 24.6403
     - 24.6364
     - 0.3217
     - 0.3217
     - 3.9 ps
   * - capture
     - fast
     - 27.7398
     - 27.7378
     - 0.0701
     - 0.0701
     - 2.0 ps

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
     - 2.611 to 3.018
     - 1.145 to 1.284
     - 0.44
   * - func
     - clk_smp
     - 33
     - 3.334 to 3.650
     - 1.427 to 1.581
     - 0.44
   * - func
     - clk_ring
     - 17
     - 2.701 to 2.878
     - 1.087 to 1.144
     - 0.40
   * - shift
     - scan_clk
     - 62
     - 2.702 to 4.153
     - 1.143 to 1.639
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.702 to 4.153
     - 1.143 to 1.639
     - 0.44
