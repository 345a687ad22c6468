.. written by scripts/handoff_schedule.tcl (make g3-handoff) from the clock report of the layout of commit 0d28d6e with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 0d28d6e with uncommitted changes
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
     - 2.425
     -
     - 1.021
     -
     - missed at slow
   * - func
     - clk_smp
     - read data
     - 256
     - 2.443
     - 2.425
     - 1.029
     - 1.021
     - missed at slow
   * - func
     - clk_smp
     - sram
     - 9
     - 1.642
     - 1.625
     - 0.681
     - 0.621
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.528
     -
     - 1.136
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.699
     - 1.728
     - 0.760
     - 0.736
     - met
   * - func
     - clk_ring
     - free
     - 865
     - 2.404
     -
     - 1.072
     -
     - met
   * - func
     - clk_ring
     - sram
     - 3
     - 1.689
     - 1.604
     - 0.752
     - 0.672
     - met
   * - shift
     - scan_clk
     - free
     - 6207
     - 2.545
     -
     - 1.099
     -
     - missed at slow
   * - capture
     - scan_clk
     - free
     - 6207
     - 2.545
     -
     - 1.099
     -
     - missed at slow

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 0d28d6e with uncommitted changes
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
     - ``u_delay_line.delayed_i[0]$_DFF_PP0_/CLK``
     - 2.630
     - 2.425
     - +0.205
     - missed
   * - func
     - clk_smp
     - read data
     - fast
     - ``u_delay_line.delayed_i[4]$_DFF_PP0_/CLK``
     - 1.148
     - 1.021
     - +0.127
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 1.700
     - 1.625
     - +0.075
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.728
     - 0.621
     - +0.107
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/A_CLK``
     - 1.690
     - 1.728
     - -0.038
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[3].u_buffer.u_sram.u_macro/A_CLK``
     - 0.769
     - 0.736
     - +0.033
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.692
     - 1.604
     - +0.088
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.764
     - 0.672
     - +0.092
     - met
