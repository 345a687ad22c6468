.. written by scripts/handoff_schedule.tcl (make g2-handoff) from the clock report of the layout of commit 340973e with uncommitted changes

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
     - 3639
     - 2.052
     -
     - 0.888
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.077
     - 2.052
     - 0.888
     - 0.888
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.278
     - 1.252
     - 0.535
     - 0.488
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.247
     -
     - 0.975
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.504
     - 1.447
     - 0.653
     - 0.575
     - met
   * - func
     - clk_ring
     - free
     - 828
     - 2.026
     -
     - 0.854
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.282
     - 1.226
     - 0.530
     - 0.454
     - met
   * - shift
     - scan_clk
     - free
     - 5819
     - 2.181
     -
     - 0.944
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5819
     - 2.181
     -
     - 0.944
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
     - ``g_generator[0].u_pulse_gen.tap_data[12]$_DFF_PP0_/CLK``
     - 2.160
     - 2.052
     - +0.108
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[12]$_DFF_PP0_/CLK``
     - 0.937
     - 0.888
     - +0.049
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/A_CLK``
     - 1.302
     - 1.252
     - +0.050
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``u_delay_line.u_sram.u_macro/A_CLK``
     - 0.554
     - 0.488
     - +0.066
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[3].u_buffer.u_sram.u_macro/A_CLK``
     - 1.514
     - 1.447
     - +0.067
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[2].u_buffer.u_sram.u_macro/A_CLK``
     - 0.661
     - 0.575
     - +0.086
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.287
     - 1.226
     - +0.061
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.534
     - 0.454
     - +0.080
     - met
