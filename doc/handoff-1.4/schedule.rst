.. written by scripts/handoff_schedule.tcl (make s160-handoff) from the clock report of the layout of commit c3599e4 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit c3599e4 with uncommitted changes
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
     - 2.088
     -
     - 0.877
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.102
     - 2.088
     - 0.890
     - 0.877
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.311
     - 1.288
     - 0.542
     - 0.527
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.259
     -
     - 0.976
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.482
     - 1.459
     - 0.630
     - 0.626
     - met
   * - func
     - clk_ring
     - free
     - 825
     - 2.002
     -
     - 0.859
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.238
     - 1.202
     - 0.534
     - 0.509
     - met
   * - shift
     - scan_clk
     - free
     - 5816
     - 2.203
     -
     - 0.938
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5816
     - 2.203
     -
     - 0.938
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit c3599e4 with uncommitted changes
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
     - 1.994
     - 2.088
     - -0.094
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[13]$_DFF_PP0_/CLK``
     - 0.828
     - 0.877
     - -0.049
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/B_CLK``
     - 1.344
     - 1.288
     - +0.056
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``u_delay_line.u_sram.u_macro/B_CLK``
     - 0.576
     - 0.527
     - +0.049
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 1.489
     - 1.459
     - +0.030
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 0.634
     - 0.626
     - +0.008
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.244
     - 1.202
     - +0.042
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.538
     - 0.509
     - +0.029
     - met
