.. written by scripts/handoff_schedule.tcl (make s160-handoff) from the clock report of the layout of commit 722e9d6

.. list-table:: clock latency by group, in ns, layout of commit 722e9d6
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
     - 2.021
     -
     - 0.889
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.024
     - 2.021
     - 0.875
     - 0.889
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.238
     - 1.221
     - 0.537
     - 0.539
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.225
     -
     - 0.970
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.446
     - 1.425
     - 0.622
     - 0.620
     - met
   * - func
     - clk_ring
     - free
     - 824
     - 2.114
     -
     - 0.869
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.326
     - 1.314
     - 0.534
     - 0.519
     - met
   * - shift
     - scan_clk
     - free
     - 5815
     - 2.170
     -
     - 0.946
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5815
     - 2.170
     -
     - 0.946
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 722e9d6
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
     - ``g_carrier[0].u_buffer.read_data[31]$_DFF_P_/CLK``
     - 1.960
     - 2.021
     - -0.061
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_carrier[0].u_buffer.read_data[31]$_DFF_P_/CLK``
     - 0.840
     - 0.889
     - -0.049
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/A_CLK``
     - 1.288
     - 1.221
     - +0.067
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/B_CLK``
     - 0.503
     - 0.539
     - -0.036
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 1.448
     - 1.425
     - +0.023
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.623
     - 0.620
     - +0.003
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.359
     - 1.314
     - +0.045
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.546
     - 0.519
     - +0.027
     - met
