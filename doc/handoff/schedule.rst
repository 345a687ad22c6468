.. written by scripts/handoff_schedule.tcl (make handoff) from the clock report of the layout of commit 810a980 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 810a980 with uncommitted changes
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
     - 1.994
     -
     - 0.886
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.050
     - 1.994
     - 0.929
     - 0.886
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.124
     - 1.194
     - 0.517
     - 0.486
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.066
     -
     - 0.918
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.190
     - 1.266
     - 0.521
     - 0.518
     - met
   * - func
     - clk_ring
     - free
     - 818
     - 2.010
     -
     - 0.857
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.055
     - 1.210
     - 0.445
     - 0.457
     - missed at slow
   * - shift
     - scan_clk
     - free
     - 5809
     - 2.102
     -
     - 0.930
     -
     - met
