.. written by scripts/handoff_compare.tcl (make lp-handoff), layout of commit 696ee78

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
     - 0.3529
     - 0.3529
     - 0.2038
     - 0.2038
     - 0.0 ps
   * - func
     - fast
     - 1.9879
     - 1.9897
     - 0.0705
     - 0.0705
     - 1.8 ps
   * - shift
     - slow
     - 27.4004
     - 27.4013
     - 0.2975
     - 0.2975
     - 0.9 ps
   * - shift
     - fast
     - 28.8242
     - 28.8251
     - 0.0705
     - 0.0705
     - 0.9 ps
   * - capture
     - slow
     - 24.6698
     - 24.6689
     - 0.2974
     - 0.2974
     - 0.9 ps
   * - capture
     - fast
     - 27.8019
     - 27.8028
     - 0.0705
     - 0.0705
     - 0.9 ps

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
     - 2.586 to 2.962
     - 1.136 to 1.276
     - 0.44
   * - func
     - clk_smp
     - 33
     - 3.188 to 3.512
     - 1.361 to 1.497
     - 0.43
   * - func
     - clk_ring
     - 17
     - 2.328 to 2.480
     - 0.988 to 1.041
     - 0.43
   * - shift
     - scan_clk
     - 62
     - 2.459 to 4.054
     - 1.043 to 1.597
     - 0.43
   * - capture
     - scan_clk
     - 62
     - 2.459 to 4.054
     - 1.043 to 1.597
     - 0.43
