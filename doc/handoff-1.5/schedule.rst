.. written by scripts/handoff_schedule.tcl (make lp-handoff) from the clock report of the layout of commit 340973e with uncommitted changes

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
     - 3652
     - 2.101
     -
     - 0.905
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 2.153
     - 2.101
     - 0.930
     - 0.905
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.348
     - 1.301
     - 0.582
     - 0.555
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.299
     -
     - 1.031
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.464
     - 1.499
     - 0.631
     - 0.681
     - met
   * - func
     - clk_ring
     - free
     - 828
     - 2.075
     -
     - 0.903
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.305
     - 1.275
     - 0.561
     - 0.553
     - met
   * - shift
     - scan_clk
     - free
     - 5832
     - 2.234
     -
     - 0.976
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5832
     - 2.234
     -
     - 0.976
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
     - ``g_generator[1].u_pulse_gen.tap_data[20]$_DFF_PP0_/CLK``
     - 2.207
     - 2.101
     - +0.106
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_carrier[0].u_buffer.read_data[0]$_DFF_P_/CLK``
     - 0.958
     - 0.905
     - +0.053
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``u_delay_line.u_sram.u_macro/B_CLK``
     - 1.381
     - 1.301
     - +0.080
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``u_delay_line.u_sram.u_macro/A_CLK``
     - 0.604
     - 0.555
     - +0.049
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/A_CLK``
     - 1.446
     - 1.499
     - -0.053
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/A_CLK``
     - 0.620
     - 0.681
     - -0.061
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.311
     - 1.275
     - +0.036
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.563
     - 0.553
     - +0.010
     - met
