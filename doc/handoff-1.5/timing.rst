.. written by scripts/handoff_compare.tcl (make lp-handoff), layout of commit 340973e with uncommitted changes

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
     - 0.4263
     - 0.4263
     - 0.1947
     - 0.1947
     - 0.0 ps
   * - func
     - fast
     - 2.0782
     - 2.0741
     - 0.0732
     - 0.0732
     - 4.1 ps
   * - shift
     - slow
     - 27.3870
     - 27.3879
     - 0.3188
     - 0.3188
     - 0.9 ps
   * - shift
     - fast
     - 28.8701
     - 28.8694
     - 0.0614
     - 0.0614
     - 0.7 ps
   * - capture
     - slow
     - 24.0898
     - 24.0889
     - 0.3187
     - 0.3187
     - 0.9 ps
   * - capture
     - fast
     - 27.5807
     - 27.5814
     - 0.0614
     - 0.0614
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
     - 2.830 to 3.225
     - 1.270 to 1.396
     - 0.45
   * - func
     - clk_smp
     - 33
     - 3.404 to 3.740
     - 1.430 to 1.563
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.616 to 2.827
     - 1.101 to 1.169
     - 0.42
   * - shift
     - scan_clk
     - 62
     - 2.747 to 4.294
     - 1.156 to 1.757
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.747 to 4.294
     - 1.156 to 1.757
     - 0.44
