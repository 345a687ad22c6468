.. written by scripts/handoff_schedule.tcl (make g3-handoff) from the clock report of the layout of commit 1736df3

.. list-table:: clock latency by group, in ns, layout of commit 1736df3
   :header-rows: 1

   * - mode
     - clock
     - group
     - pins
     - slow mean
     - slow target
     - fast mean
     - fast target
     - verdict
   * - func
     - clk_smp
     - free
     - 3990
     - 2.259
     -
     - 0.947
     -
     - met
   * - func
     - clk_smp
     - read data
     - 256
     - 2.322
     - 2.259
     - 0.972
     - 0.947
     - met
   * - func
     - clk_smp
     - sram
     - 9
     - 1.469
     - 1.459
     - 0.613
     - 0.547
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.287
     -
     - 0.985
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.541
     - 1.487
     - 0.655
     - 0.585
     - met
   * - func
     - clk_ring
     - free
     - 865
     - 2.237
     -
     - 0.979
     -
     - met
   * - func
     - clk_ring
     - sram
     - 3
     - 1.517
     - 1.437
     - 0.634
     - 0.579
     - met
   * - shift
     - scan_clk
     - free
     - 6207
     - 2.362
     -
     - 1.005
     -
     - missed at slow
   * - capture
     - scan_clk
     - free
     - 6207
     - 2.362
     -
     - 1.005
     -
     - missed at slow
