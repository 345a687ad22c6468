.. written by scripts/handoff_schedule.tcl (make eco-handoff) from the clock report of the layout of commit d4e4f61 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit d4e4f61 with uncommitted changes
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
     - 3639
     - 2.060
     -
     - 0.884
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.094
     - 2.060
     - 0.890
     - 0.884
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.275
     - 1.260
     - 0.539
     - 0.484
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.160
     -
     - 0.949
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.422
     - 1.360
     - 0.613
     - 0.549
     - met
   * - func
     - clk_ring
     - free
     - 824
     - 1.965
     -
     - 0.862
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.199
     - 1.165
     - 0.522
     - 0.462
     - met
   * - shift
     - scan_clk
     - free
     - 5815
     - 2.159
     -
     - 0.937
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5815
     - 2.159
     -
     - 0.937
     -
     - met
