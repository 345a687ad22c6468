.. written by scripts/handoff_schedule.tcl (make g2-handoff) from the clock report of the layout of commit eca0e14 with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit eca0e14 with uncommitted changes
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
     - 1.848
     -
     - 0.812
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 1.876
     - 1.848
     - 0.818
     - 0.812
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.079
     - 1.048
     - 0.482
     - 0.412
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.108
     -
     - 0.920
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.312
     - 1.308
     - 0.565
     - 0.520
     - met
   * - func
     - clk_ring
     - free
     - 824
     - 1.694
     -
     - 0.718
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 0.928
     - 0.894
     - 0.404
     - 0.318
     - met
   * - shift
     - scan_clk
     - free
     - 5815
     - 1.966
     -
     - 0.862
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5815
     - 1.966
     -
     - 0.862
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit eca0e14 with uncommitted changes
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
     - ``g_generator[1].u_pulse_gen.tap_data[6]$_DFF_PP0_/CLK``
     - 1.986
     - 1.848
     - +0.138
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[20]$_DFF_PP0_/CLK``
     - 0.851
     - 0.812
     - +0.039
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/A_CLK``
     - 1.097
     - 1.048
     - +0.049
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.509
     - 0.412
     - +0.097
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 1.326
     - 1.308
     - +0.018
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.569
     - 0.520
     - +0.049
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.933
     - 0.894
     - +0.039
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.406
     - 0.318
     - +0.088
     - met
