.. written by scripts/handoff_schedule.tcl (make g3-handoff) from the clock report of the layout of commit 4530a20 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 4530a20 with uncommitted changes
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
     - 2.069
     -
     - 0.911
     -
     - met
   * - func
     - clk_smp
     - read data
     - 256
     - 2.092
     - 2.069
     - 0.917
     - 0.911
     - met
   * - func
     - clk_smp
     - sram
     - 9
     - 1.287
     - 1.269
     - 0.573
     - 0.511
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.193
     -
     - 0.952
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.427
     - 1.393
     - 0.613
     - 0.552
     - met
   * - func
     - clk_ring
     - free
     - 866
     - 1.935
     -
     - 0.838
     -
     - met
   * - func
     - clk_ring
     - sram
     - 3
     - 1.158
     - 1.135
     - 0.506
     - 0.438
     - met
   * - shift
     - scan_clk
     - free
     - 6208
     - 2.179
     -
     - 0.955
     -
     - met
   * - capture
     - scan_clk
     - free
     - 6208
     - 2.179
     -
     - 0.955
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 4530a20 with uncommitted changes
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
     - ``g_generator[1].u_pulse_gen.tap_data[19]$_DFF_PP0_/CLK``
     - 2.134
     - 2.069
     - +0.065
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[0]$_DFF_PP0_/CLK``
     - 0.844
     - 0.911
     - -0.067
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/B_CLK``
     - 1.327
     - 1.269
     - +0.058
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/B_CLK``
     - 0.614
     - 0.511
     - +0.103
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 1.441
     - 1.393
     - +0.048
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 0.618
     - 0.552
     - +0.066
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.171
     - 1.135
     - +0.036
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.513
     - 0.438
     - +0.075
     - met
