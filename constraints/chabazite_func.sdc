# periods: the released 144 MHz grade, unless a speed grade's constraints set them before they source
# this file; every bound below is derived from them
if {![info exists clk_smp_period]} { set clk_smp_period 6.944 }
if {![info exists clk_mod_period]} { set clk_mod_period 6.667 }
if {![info exists clk_ring_period]} { set clk_ring_period 20.0 }
# the faster period of each asynchronous pair
set mod_smp_bound [expr {min($clk_mod_period, $clk_smp_period)}]
set ring_smp_bound [expr {min($clk_ring_period, $clk_smp_period)}]
# rst_smp_n enters the synchronizers of all three domains
set smp_reset_bound [expr {min($clk_smp_period, $clk_mod_period, $clk_ring_period)}]

create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
create_clock -name clk_mod -period $clk_mod_period [get_ports clk_mod]
create_clock -name clk_ring -period $clk_ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# the clock muxes pass the functional clocks, and the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside scan shift: every flop loads its functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_mod: carrier inputs
set mod_edge [at_mean_arrival clk_mod]
set carrier_inputs [get_ports {car*_valid car*_data[*] car*_start}]
set_input_delay {*}$mod_edge -max 2.8 $carrier_inputs
set_input_delay {*}$mod_edge -min 0.3 $carrier_inputs
set_output_delay {*}$mod_edge -max 2.8 [get_ports car*_ready]
set_output_delay {*}$mod_edge -min 0.0 [get_ports car*_ready]

# clk_mod: reset
# rst_mod_n is asynchronous and enters two-flop synchronizers in clk_mod and clk_smp, so it is bounded by
# the faster period it serves and has no hold check; the zero input delay only gives it a launching clock
set_input_delay {*}$mod_edge 0.0 [get_ports rst_mod_n]
set_max_delay -ignore_clock_latency $mod_smp_bound -from [get_ports rst_mod_n]
set_false_path -hold -from [get_ports rst_mod_n]

# clk_smp: composite output
set smp_edge [at_mean_arrival clk_smp]
set_output_delay {*}$smp_edge -max 2.8 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$smp_edge -min -0.3 [get_ports {out_valid out_data[*]}]

# clk_smp: reset
# rst_smp_n is asynchronous and enters two-flop synchronizers in all three domains, so it is bounded by
# the fastest period it serves and has no hold check
set_input_delay {*}$smp_edge 0.0 [get_ports rst_smp_n]
set_max_delay -ignore_clock_latency $smp_reset_bound -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# clk_ring: register ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 10.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 10.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# clk_ring: reset
# rst_ring_n is asynchronous and enters two-flop synchronizers in clk_ring and clk_smp, so it is bounded
# by the faster period it serves and has no hold check
set_input_delay {*}$ring_edge 0.0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency $ring_smp_bound -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# crossings
# clk_smp, clk_mod and clk_ring are asynchronous, and every crossing passes Gray pointers, two-flop
# synchronizers or a toggle handshake: each is bounded by the faster period of its pair, with no hold check
set_max_delay -ignore_clock_latency $mod_smp_bound -from [get_clocks clk_mod] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency $mod_smp_bound -from [get_clocks clk_smp] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mod]
set_max_delay -ignore_clock_latency $ring_smp_bound -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency $ring_smp_bound -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
