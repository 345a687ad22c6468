.. written by scripts/handoff_compare.tcl (make g3-handoff), layout of commit cc5eb72 with uncommitted changes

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
     - 0.9032
     - 0.9032
     - 0.2173
     - 0.2173
     - 0.0 ps
   * - func
     - fast
     - 2.7965
     - 2.7947
     - 0.0846
     - 0.0846
     - 1.8 ps
   * - shift
     - slow
     - 27.1640
     - 27.1649
     - 0.3159
     - 0.3159
     - 0.9 ps
   * - shift
     - fast
     - 28.8228
     - 28.8234
     - 0.0846
     - 0.0846
     - 0.6 ps
   * - capture
     - slow
     - 24.5467
     - 24.5458
     - 0.3159
     - 0.3159
     - 0.9 ps
   * - capture
     - fast
     - 27.5604
     - 27.5597
     - 0.0846
     - 0.0846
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
     - 2.653 to 2.962
     - 1.141 to 1.232
     - 0.43
   * - func
     - clk_smp
     - 33
     - 3.346 to 3.893
     - 1.364 to 1.579
     - 0.44
   * - func
     - clk_ring
     - 17
     - 2.749 to 3.033
     - 1.137 to 1.225
     - 0.41
   * - shift
     - scan_clk
     - 62
     - 2.752 to 4.455
     - 1.174 to 1.779
     - 0.44
   * - capture
     - scan_clk
     - 62
     - 2.752 to 4.455
     - 1.174 to 1.779
     - 0.44
