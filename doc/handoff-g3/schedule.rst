.. written by scripts/handoff_schedule.tcl (make g3-handoff) from the clock report of the layout of commit 340973e with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 340973e with uncommitted changes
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
     - 2.128
     -
     - 0.924
     -
     - met
   * - func
     - clk_smp
     - read data
     - 256
     - 2.140
     - 2.128
     - 0.929
     - 0.924
     - met
   * - func
     - clk_smp
     - sram
     - 9
     - 1.308
     - 1.328
     - 0.553
     - 0.524
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.192
     -
     - 0.932
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.417
     - 1.392
     - 0.587
     - 0.532
     - met
   * - func
     - clk_ring
     - free
     - 869
     - 1.921
     -
     - 0.815
     -
     - met
   * - func
     - clk_ring
     - sram
     - 3
     - 1.142
     - 1.121
     - 0.470
     - 0.415
     - met
   * - shift
     - scan_clk
     - free
     - 6211
     - 2.211
     -
     - 0.955
     -
     - met
   * - capture
     - scan_clk
     - free
     - 6211
     - 2.211
     -
     - 0.955
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 340973e with uncommitted changes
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
     - ``g_carrier[1].u_buffer.read_data[31]$_DFF_P_/CLK``
     - 2.258
     - 2.128
     - +0.130
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[1]$_DFF_PP0_/CLK``
     - 0.842
     - 0.924
     - -0.082
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/B_CLK``
     - 1.276
     - 1.328
     - -0.052
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.570
     - 0.524
     - +0.046
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 1.420
     - 1.392
     - +0.028
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.590
     - 0.532
     - +0.058
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.146
     - 1.121
     - +0.025
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[2].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.473
     - 0.415
     - +0.058
     - met
