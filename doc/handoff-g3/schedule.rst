.. written by scripts/handoff_schedule.tcl (make g3-handoff) from the clock report of the layout of commit cc5eb72 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit cc5eb72 with uncommitted changes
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
     - 2.067
     -
     - 0.901
     -
     - met
   * - func
     - clk_smp
     - read data
     - 256
     - 2.090
     - 2.067
     - 0.912
     - 0.901
     - met
   * - func
     - clk_smp
     - sram
     - 9
     - 1.297
     - 1.267
     - 0.559
     - 0.501
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.204
     -
     - 0.955
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.437
     - 1.404
     - 0.617
     - 0.555
     - met
   * - func
     - clk_ring
     - free
     - 865
     - 2.015
     -
     - 0.874
     -
     - met
   * - func
     - clk_ring
     - sram
     - 3
     - 1.240
     - 1.215
     - 0.536
     - 0.474
     - met
   * - shift
     - scan_clk
     - free
     - 6207
     - 2.183
     -
     - 0.953
     -
     - met
   * - capture
     - scan_clk
     - free
     - 6207
     - 2.183
     -
     - 0.953
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit cc5eb72 with uncommitted changes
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
     - ``g_generator[1].u_pulse_gen.tap_data[16]$_DFF_PP0_/CLK``
     - 2.123
     - 2.067
     - +0.056
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[0]$_DFF_PP0_/CLK``
     - 0.863
     - 0.901
     - -0.038
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/B_CLK``
     - 1.323
     - 1.267
     - +0.056
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.580
     - 0.501
     - +0.079
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 1.450
     - 1.404
     - +0.046
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.627
     - 0.555
     - +0.072
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.254
     - 1.215
     - +0.039
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.544
     - 0.474
     - +0.070
     - met
