.. written by scripts/handoff_compare.tcl (make g2-handoff), layout of commit e19ba28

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
     - 0.5906
     - 0.5906
     - 0.2034
     - 0.2034
     - 0.0 ps
   * - func
     - fast
     - 2.8723
     - 2.8723
     - 0.0748
     - 0.0748
     - 0.0 ps
   * - shift
     - slow
     - 27.0470
     - 27.0472
     - 0.3024
     - 0.3024
     - 0.2 ps
   * - shift
     - fast
     - 28.8452
     - 28.8458
     - 0.0798
     - 0.0803
     - 0.6 ps
   * - capture
     - slow
     - 23.8033
     - 23.8031
     - 0.3022
     - 0.3022
     - 0.2 ps
   * - capture
     - fast
     - 27.4573
     - 27.4566
     - 0.0798
     - 0.0803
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
     - 2.630 to 2.937
     - 1.159 to 1.238
     - 0.45
   * - func
     - clk_smp
     - 33
     - 3.525 to 3.756
     - 1.495 to 1.563
     - 0.42
   * - func
     - clk_ring
     - 17
     - 2.693 to 2.786
     - 1.157 to 1.183
     - 0.43
   * - shift
     - scan_clk
     - 62
     - 2.711 to 4.552
     - 1.180 to 1.750
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.711 to 4.552
     - 1.180 to 1.750
     - 0.44
