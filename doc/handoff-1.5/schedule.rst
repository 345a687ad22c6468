.. written by scripts/handoff_schedule.tcl (make lp-handoff) from the clock report of the layout of commit 16912dd with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit 16912dd with uncommitted changes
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
     - 3652
     - 2.061
     -
     - 0.908
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.060
     - 2.061
     - 0.891
     - 0.908
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.269
     - 1.261
     - 0.551
     - 0.558
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.152
     -
     - 0.948
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.375
     - 1.352
     - 0.599
     - 0.598
     - met
   * - func
     - clk_ring
     - free
     - 825
     - 1.947
     -
     - 0.839
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.164
     - 1.147
     - 0.495
     - 0.489
     - met
   * - shift
     - scan_clk
     - free
     - 5829
     - 2.158
     -
     - 0.949
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5829
     - 2.158
     -
     - 0.949
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 16912dd with uncommitted changes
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
     - 1.971
     - 2.061
     - -0.090
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_carrier[0].u_buffer.read_data[31]$_DFF_P_/CLK``
     - 0.842
     - 0.908
     - -0.066
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/B_CLK``
     - 1.288
     - 1.261
     - +0.027
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/B_CLK``
     - 0.537
     - 0.558
     - -0.021
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 1.377
     - 1.352
     - +0.025
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.600
     - 0.598
     - +0.002
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.168
     - 1.147
     - +0.021
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.496
     - 0.489
     - +0.007
     - met
