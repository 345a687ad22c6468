.. written by scripts/handoff_schedule.tcl (make lp-handoff) from the clock report of the layout of commit 696ee78

.. list-table:: clock latency by group, in ns, layout of commit 696ee78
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
     - 1.846
     -
     - 0.825
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 1.884
     - 1.846
     - 0.839
     - 0.825
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 1.075
     - 1.046
     - 0.477
     - 0.475
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 2.160
     -
     - 0.947
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.361
     - 1.360
     - 0.574
     - 0.597
     - met
   * - func
     - clk_ring
     - free
     - 824
     - 1.798
     -
     - 0.782
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 1.052
     - 0.998
     - 0.461
     - 0.432
     - met
   * - shift
     - scan_clk
     - free
     - 5828
     - 1.995
     -
     - 0.885
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5828
     - 1.995
     -
     - 0.885
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit 696ee78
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
     - ``g_generator[0].u_pulse_gen.tap_data[16]$_DFF_PP0_/CLK``
     - 1.995
     - 1.846
     - +0.149
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[16]$_DFF_PP0_/CLK``
     - 0.902
     - 0.825
     - +0.077
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_carrier[1].u_buffer.u_sram.u_macro/B_CLK``
     - 1.095
     - 1.046
     - +0.049
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/B_CLK``
     - 0.488
     - 0.475
     - +0.013
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/A_CLK``
     - 1.374
     - 1.360
     - +0.014
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[1].u_buffer.u_sram.u_macro/A_CLK``
     - 0.563
     - 0.597
     - -0.034
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 1.055
     - 0.998
     - +0.057
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[1].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.463
     - 0.432
     - +0.031
     - met
