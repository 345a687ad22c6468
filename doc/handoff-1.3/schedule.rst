.. written by scripts/handoff_schedule.tcl (make g2-handoff) from the clock report of the layout of commit 04b5a8f with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 04b5a8f with uncommitted changes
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
     - 2.073
     -
     - 0.896
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.097
     - 2.073
     - 0.909
     - 0.896
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.284
     - 1.273
     - 0.564
     - 0.496
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.112
     -
     - 0.939
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.330
     - 1.312
     - 0.588
     - 0.539
     - met
   * - func
     - clk_ring
     - free
     - 825
     - 1.950
     -
     - 0.837
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.168
     - 1.150
     - 0.499
     - 0.437
     - met
   * - shift
     - scan_clk
     - free
     - 5816
     - 2.151
     -
     - 0.937
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5816
     - 2.151
     -
     - 0.937
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 04b5a8f with uncommitted changes
   :header-rows: 1

   * - mode
     - clock
     - group
     - corner
     - pin
     - latency
     - target
     - difference
     - verdict
   * - func
     - clk_smp
     - read data
     - slow
     - ``g_generator[1].u_pulse_gen.tap_data[1]$_DFF_PP0_/CLK``
     - 2.185
     - 2.073
     - +0.112
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[1].u_pulse_gen.tap_data[3]$_DFF_PP0_/CLK``
     - 0.971
     - 0.896
     - +0.075
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 1.335
     - 1.273
     - +0.062
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.594
     - 0.496
     - +0.098
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 1.335
     - 1.312
     - +0.023
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 0.593
     - 0.539
     - +0.054
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.177
     - 1.150
     - +0.027
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.502
     - 0.437
     - +0.065
     - met
