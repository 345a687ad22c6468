read_db $::env(RESULTS_DIR)/cts.odb
source flow/scenes.tcl
estimate_parasitics -placement
constrain_built_tree [both_modes]

# global route with room left on the crowded lower layers
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/global_route_timing.txt

# repair on the global routes
global_route -start_incremental
# scan_en and scan_mode are held by case analysis in both modes, and their nets still need buffers.
# the routed scan_en wires came out 5% slower than their global routes, past the 2.5 ns slew limit,
# and the repair after extraction passes over nets held constant, so the margins are taken here
repair_design -case_ports -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/global_route_repaired_timing.txt

# antennas on the global routes, then fill cells ahead of the router
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
