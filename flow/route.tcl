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

# Each SRAM clock branch is brought to its target on the global routes, by the size of the cell that
# drives its pins and an optional buffer ahead of them, whichever combination lands nearest. The tree
# is built on placement estimates, and routing lengthens the short wires of the register trees more
# than the branches to the SRAMs; after detailed routing the branches came out another 35 to 65 ps
# earlier against their registers than on the global routes, so the branches aim that much late.
# A trial changes the global routes' latency by what it changes on placement estimates, since an
# edit leaves the global routes of its nets out of date.
proc pin_location {pin} {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

proc branch_driver {pins} {
    set net [get_nets -of_objects [lindex $pins 0]]
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

proc placed_latency {pins} {
    estimate_parasitics -placement
    lindex [latency_spread $pins func_slow] 1
}

# targets and branches on the global routes
set branches {}
foreach clock {clk_smp clk_mod clk_ring} {
    set groups [schedule_groups $clock]
    set aim [expr {[lindex [latency_spread [dict get $groups free] func_slow] 1] - $::env(SRAM_CLOCK_ADVANCE) + $::env(SRAM_ROUTE_DRIFT)}]
    set nets [dict create]
    foreach pin [dict get $groups sram] {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $nets {
        lappend branches [list $clock $net $pins $aim [lindex [latency_spread $pins func_slow] 1]]
    }
}

# every buffer with every size of the driver, each taken back after it is measured
set changes {}
foreach branch $branches {
    lassign $branch clock net pins aim before
    set driver [branch_driver $pins]
    set driver_cell [get_property $driver ref_name]
    regexp {^(.*_)\d+$} $driver_cell -> family
    set base [placed_latency $pins]
    set best [list [expr {abs($before - $aim)}] none $driver_cell]
    foreach buffer {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        if {$buffer ne "none"} {
            set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -location [pin_location [lindex $pins 0]] \
                -buffer_name ${clock}_sram_trial -net_name ${clock}_sram_trial]
        }
        foreach size {1 2 4 8} {
            replace_cell $driver ${family}$size
            set predicted [expr {$before + [placed_latency $pins] - $base}]
            if {abs($predicted - $aim) < [lindex $best 0]} {
                set best [list [expr {abs($predicted - $aim)}] $buffer ${family}$size]
            }
        }
        replace_cell $driver $driver_cell
        if {$buffer ne "none"} {
            remove_buffers [get_full_name $cell]
        }
    }

    lassign $best error buffer size
    set change {}
    if {$size ne $driver_cell} {
        replace_cell $driver $size
        lappend change "$driver_cell to $size"
    }
    set_dont_touch $driver
    if {$buffer ne "none"} {
        set name ${clock}_sram_delay_[llength [get_cells -quiet ${clock}_sram_delay_*]]
        set_dont_touch [insert_buffer -buffer_cell $buffer -load_pins $pins -location [pin_location [lindex $pins 0]] \
            -buffer_name $name -net_name $name]
        lappend change "$buffer added"
    }
    lappend changes [expr {[llength $change] ? [join $change ", "] : "none"}]
}
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

set schedule_table [open $::env(REPORTS_DIR)/global_route_schedule.txt w]
puts $schedule_table [format "%-9s %-26s %4s %7s %7s %7s  %s" clock net pins aim_ns before after change]
foreach branch $branches change $changes {
    lassign $branch clock net pins aim before
    puts $schedule_table [format "%-9s %-26s %4d %7.3f %7.3f %7.3f  %s" $clock $net [llength $pins] $aim $before \
        [lindex [latency_spread $pins func_slow] 1] $change]
}
close $schedule_table
puts [read [set in [open $::env(REPORTS_DIR)/global_route_schedule.txt]]][close $in]

# repair on the global routes
global_route -start_incremental
# the routed scan_en wires came out 5% slower than their global routes, past the 2.5 ns slew limit,
# and the repair after extraction passes over nets held constant, so the margins are taken here
repair_design_unheld -slew_margin 15 -cap_margin 15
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
