.. written by scripts/handoff_schedule.tcl (make s160-handoff) from the clock report of the layout of commit f2c572b with uncommitted changes

.. list-table:: clock latency by group, in ns, layout of commit f2c572b with uncommitted changes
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
     - 1.767
     -
     - 0.768
     -
     - met
   * - func
     - clk_smp
     - read data
     - 224
     - 1.779
     - 1.767
     - 0.783
     - 0.768
     - met
   * - func
     - clk_smp
     - sram
     - 8
     - 0.994
     - 0.967
     - 0.431
     - 0.418
     - met
   * - func
     - clk_mod
     - free
     - 1352
     - 1.989
     -
     - 0.873
     -
     - met
   * - func
     - clk_mod
     - sram
     - 4
     - 1.187
     - 1.189
     - 0.503
     - 0.523
     - met
   * - func
     - clk_ring
     - free
     - 828
     - 1.662
     -
     - 0.709
     -
     - met
   * - func
     - clk_ring
     - sram
     - 2
     - 0.890
     - 0.862
     - 0.386
     - 0.359
     - met
   * - shift
     - scan_clk
     - free
     - 5819
     - 1.892
     -
     - 0.824
     -
     - met
   * - capture
     - scan_clk
     - free
     - 5819
     - 1.892
     -
     - 0.824
     -
     - met

.. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of commit f2c572b with uncommitted changes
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
     - 1.899
     - 1.767
     - +0.132
     - met
   * - func
     - clk_smp
     - read data
     - fast
     - ``g_generator[0].u_pulse_gen.tap_data[25]$_DFF_PP0_/CLK``
     - 0.836
     - 0.768
     - +0.068
     - met
   * - func
     - clk_smp
     - sram
     - slow
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 1.087
     - 0.967
     - +0.120
     - met
   * - func
     - clk_smp
     - sram
     - fast
     - ``g_carrier[0].u_buffer.u_sram.u_macro/B_CLK``
     - 0.464
     - 0.418
     - +0.046
     - met
   * - func
     - clk_mod
     - sram
     - slow
     - ``g_carrier[3].u_buffer.u_sram.u_macro/A_CLK``
     - 1.177
     - 1.189
     - -0.012
     - met
   * - func
     - clk_mod
     - sram
     - fast
     - ``g_carrier[3].u_buffer.u_sram.u_macro/A_CLK``
     - 0.493
     - 0.523
     - -0.030
     - met
   * - func
     - clk_ring
     - sram
     - slow
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.894
     - 0.862
     - +0.032
     - met
   * - func
     - clk_ring
     - sram
     - fast
     - ``g_generator[0].u_pulse_gen.u_sram.u_macro/A_CLK``
     - 0.387
     - 0.359
     - +0.028
     - met
