create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# the clock muxes pass scan_clk to all three trees, and each reset synchronizer is bypassed; scan_en
# and the three resets are free, since the tester changes them between and during capture cycles
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# every port on scan_clk, scan_en and the resets included: the resets reach every reset pin
# through the bypass and are checked for recovery and removal there
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]
