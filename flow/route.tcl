read_db $::env(RESULTS_DIR)/cts.odb
source flow/scenes.tcl
source flow/schedule.tcl
estimate_parasitics -placement
constrain_built_tree [both_modes]

# global route with room left on the crowded lower layers
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/global_route_timing.txt

# SRAM branches that come out early on the global routes get a buffer ahead of their pins, kept
# only where it brings the branch nearer its target. The tree is built on placement estimates, and
# routing lengthens the short wires of the register tree more than the long branch to the SRAMs
# (the clk_ring branch came out 110 ps early after routing in the first layouts).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule_table [open $::env(REPORTS_DIR)/global_route_schedule.txt w]
puts $schedule_table [format "%-9s %-30s %4s %9s %9s %8s %7s" clock net pins target_ns before_ns after_ns buffers]
foreach clock {clk_smp clk_mod clk_ring} {
    set groups [schedule_groups $clock]
    set target [expr {[lindex [latency_spread [dict get $groups free] func_slow] 1] - $::env(SRAM_CLOCK_ADVANCE)}]
    set branches [dict create]
    foreach pin [dict get $groups sram] {
        dict lappend branches [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $branches {
        set before [lindex [latency_spread $pins func_slow] 1]
        set latency $before
        set kept 0
        while {$latency < $target && $kept < 3} {
            set box [[$block findITerm [get_full_name [lindex $pins 0]]] getBBox]
            set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
            set name ${clock}_sram_delay_[llength [get_cells -quiet ${clock}_sram_delay_*]]
            set cell [insert_buffer -buffer_cell $::env(TREE_BALANCE_CELL) -load_pins $pins -location $location \
                -buffer_name $name -net_name $name]
            estimate_parasitics -placement
            estimate_parasitics -global_routing
            set trial [lindex [latency_spread $pins func_slow] 1]
            if {abs($trial - $target) >= abs($latency - $target)} {
                remove_buffers [get_full_name $cell]
                estimate_parasitics -global_routing
                break
            }
            set_dont_touch $cell
            set latency $trial
            incr kept
        }
        puts $schedule_table [format "%-9s %-30s %4d %9.3f %9.3f %8.3f %7d" $clock $net [llength $pins] $target $before $latency $kept]
    }
}
close $schedule_table
puts [read [set in [open $::env(REPORTS_DIR)/global_route_schedule.txt]]][close $in]
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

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
