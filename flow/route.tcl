read_db $::env(RESULTS_DIR)/cts.odb
source flow/scenes.tcl
source flow/schedule.tcl
source flow/channel_roots.tcl
estimate_parasitics -placement
constrain_built_tree [back_end_modes]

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
proc branch_driver {pins} {
    set net [get_nets -of_objects [lindex $pins 0]]
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

# A weak driver on a long branch met the aim on estimates and left 0.69 ns of slew at an SRAM clock pin
# after routing, against the SRAM's limit of 0.6, so where the settings give a slew limit for the
# branches, a trial that passes it at any SRAM pin is not taken.
proc branch_slew_met {pins} {
    if {![info exists ::env(SRAM_CLOCK_SLEW)] || $::env(SRAM_CLOCK_SLEW) eq ""} {
        return 1
    }
    foreach pin $pins {
        if {[get_property $pin slew_max] > $::env(SRAM_CLOCK_SLEW)} {
            return 0
        }
    }
    return 1
}

# A branch that reaches several SRAMs, 250 um apart, cannot bring them all to one latency, so where the
# settings ask for it each of its SRAM pins gets a buffer of its own at the pin, aimed on its own.
if {[info exists ::env(SRAM_BRANCH_SPLIT)] && $::env(SRAM_BRANCH_SPLIT) eq "1"} {
    foreach clock {clk_smp clk_mod clk_ring} {
        set nets [dict create]
        foreach pin [dict get [schedule_groups $clock] sram] {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $nets {
            if {[llength $pins] < 2} continue
            foreach pin $pins {
                set name ${clock}_sram_split_[llength [get_cells -quiet ${clock}_sram_split_*]]
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [pin_location $pin] \
                    -buffer_name $name -net_name $name
            }
        }
    }
    detailed_placement
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
    estimate_parasitics -global_routing
}

# targets and branches on the global routes: a branch aims at the schedule's slow target of its pins,
# the mean of their targets where they differ
set branches {}
foreach clock {clk_smp clk_mod clk_ring} {
    set groups [schedule_groups $clock]
    set level [lindex [latency_spread [dict get $groups free] func_slow] 1]
    set nets [dict create]
    foreach pin [dict get $groups sram] {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $nets {
        set offset [shared_or_mean [lmap pin $pins {schedule_offset $clock sram [get_full_name $pin] slow}]]
        set aim [expr {$level + $offset + $::env(SRAM_ROUTE_DRIFT)}]
        lappend branches [list $clock $net $pins $aim [lindex [latency_spread $pins func_slow] 1]]
    }
}

# A branch aimed by a driver of size 1 or 2 on placement estimates came out 0.3 to 0.4 ns late after
# routing where it reaches several SRAMs, so the settings can narrow the sizes, and a buffer can stand
# at the middle of the branch's pins instead of at its first pin.
set driver_sizes {1 2 4 8}
if {[info exists ::env(SRAM_BRANCH_SIZES)] && $::env(SRAM_BRANCH_SIZES) ne ""} {
    set driver_sizes $::env(SRAM_BRANCH_SIZES)
}
proc branch_location {pins} {
    if {![info exists ::env(SRAM_BRANCH_AT_MIDDLE)] || $::env(SRAM_BRANCH_AT_MIDDLE) ne "1"} {
        return [pin_location [lindex $pins 0]]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# every buffer ahead of the loads with every size of the driver, each taken back after it is measured;
# the measured pins are the loads' own or, for a root, those of the registers below it
proc aim_driver {prefix driver loads measured location aim before again} {
    global driver_sizes
    if {$again} {
        unset_dont_touch $driver
    }
    set driver_cell [get_property $driver ref_name]
    regexp {^(.*_)\d+$} $driver_cell -> family
    set base [placed_latency $measured]
    set best [list [expr {abs($before - $aim)}] none $driver_cell]
    foreach buffer {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        if {$buffer ne "none"} {
            set cell [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
                -buffer_name ${prefix}_trial -net_name ${prefix}_trial]
        }
        foreach size $driver_sizes {
            replace_cell $driver ${family}$size
            set predicted [expr {$before + [placed_latency $measured] - $base}]
            if {abs($predicted - $aim) < [lindex $best 0] && [branch_slew_met $loads]} {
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
    # a root's load is its own input, so the buffer goes in before the root is kept as it is
    if {$buffer ne "none"} {
        set name ${prefix}_delay_[llength [get_cells -quiet ${prefix}_delay_*]]
        set_dont_touch [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
            -buffer_name $name -net_name $name]
        lappend change "$buffer added"
    }
    set_dont_touch $driver
    expr {[llength $change] ? [join $change ", "] : "none"}
}

proc aim_branch {clock pins aim before {again 0}} {
    aim_driver ${clock}_sram [branch_driver $pins] $pins $pins [branch_location $pins] $aim $before $again
}

# A channel root is aimed by its own size and a buffer ahead of its input. Neither makes a late root
# much earlier, so a root is first moved up the tree to the input of the buffer that drives it, where
# that brings it nearer its aim, the buffer keeps other loads and the net there has room.
proc aim_root {clock root sinks aim before {again 0}} {
    if {$again} {
        unset_dont_touch $root
    }
    set input [get_pins -of_objects $root -filter "direction == input"]
    set change {}
    set iterm [[sta::sta_to_db_inst $root] findITerm [get_property $input lib_pin_name]]
    set parent [[$iterm getNet] getFirstOutput]
    if {$parent ne "NULL"} {
        set parent_inst [$parent getInst]
        set parent_input [lindex [lmap term [$parent_inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set upper [$parent_input getNet]
        set loads [llength [lmap term [[$iterm getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
        set upper_loads [llength [lmap term [$upper getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
        if {[regexp {^sg13g2_buf_} [[$parent_inst getMaster] getName]] && $loads > 1 && $upper_loads < $::env(CTS_CLUSTER_SIZE)} {
            # A root hung higher also loads the upper net, whose other registers can lose far more than
            # the root gains: on release 1.5's layout with the mended ring node a root moved up twice
            # onto the net of a 2x buffer, and generator 1's table data came out 0.37 ns late after
            # routing. A move that makes those registers later by more than 30 ps is taken back.
            set own [lmap pin $sinks {get_full_name $pin}]
            set others [lmap pin [clock_sinks [$upper getName]] {expr {[get_full_name $pin] in $own ? [continue] : $pin}}]
            set base [placed_latency $sinks]
            set others_base [latest_placed_latency $others]
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $upper
            set moved [expr {$before + [placed_latency $sinks] - $base}]
            set others_later [expr {[latest_placed_latency $others] - $others_base}]
            if {abs($moved - $aim) < abs($before - $aim) && $others_later <= 0.03} {
                lappend change "moved up past [$parent_inst getName]"
                set before $moved
            } else {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }

    # Where the settings ask for it, a root still later than its aim by more than 30 ps has the tree
    # cells between it and its gate or mux made larger, one at a time from the root up, each to the
    # size that lands nearest the aim. Behind release 1.5's gates the generator channel's root came
    # out 0.135 ns late on the global routes, beyond what its own size and a buffer can take back.
    if {[info exists ::env(CHANNEL_ROOT_PULL_IN)] && $::env(CHANNEL_ROOT_PULL_IN) eq "1" && $before - $aim > 0.03} {
        set net [[[sta::sta_to_db_inst $root] findITerm [get_property $input lib_pin_name]] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} break
            # a delay buffer that another root's aim has kept stays as it is, and the walk goes on above it
            if {![$inst isDoNotTouch]} {
                set cell [get_cells [$inst getName]]
                set base [placed_latency $sinks]
                set best [list [expr {abs($before - $aim)}] sg13g2_${kind}_$size $before]
                foreach larger {4 8 16} {
                    if {$larger <= $size} continue
                    replace_cell $cell sg13g2_${kind}_$larger
                    set predicted [expr {$before + [placed_latency $sinks] - $base}]
                    if {abs($predicted - $aim) < [lindex $best 0]} {
                        set best [list [expr {abs($predicted - $aim)}] sg13g2_${kind}_$larger $predicted]
                    }
                }
                replace_cell $cell [lindex $best 1]
                if {[lindex $best 1] ne "sg13g2_${kind}_$size"} {
                    lappend change "[$inst getName] to [lindex $best 1]"
                    set before [lindex $best 2]
                }
                if {$before - $aim <= 0.03} break
            }
            set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        }
    }
    lappend change [aim_driver ${clock}_root $root [list $input] $sinks [pin_location $input] $aim $before 0]
    join $change ", "
}

# Where the settings ask for it, each channel root of registers is aimed at the mean target of the
# registers below it, as the SRAM branches are. The tree builder balances a root's subtree only
# roughly against the rest of its clock, and on release 1.3's layout a read-data register below the
# generator channel's root came out 138 ps after its target, in a window of 150 ps.
if {[info exists ::env(CHANNEL_ROOT_AIM)] && $::env(CHANNEL_ROOT_AIM) eq "1"} {
    lassign [schedule_levels] levels pin_group
    foreach root [get_cells -quiet channel_clock*] {
        set target [root_target $root $levels $pin_group]
        if {![llength $target]} continue
        lassign $target clock sinks aim
        lappend branches [list $clock [get_full_name $root] $sinks $aim [lindex [latency_spread $sinks func_slow] 1] root]
    }
}

set changes {}
foreach branch $branches {
    lassign $branch clock net pins aim before kind
    if {$kind eq "root"} {
        lappend changes [aim_root $clock [get_cells $net] $pins $aim $before]
    } else {
        lappend changes [aim_branch $clock $pins $aim $before]
    }
}
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

# A second round, where the settings ask for it, starts from the latencies on the new global routes:
# multi-pin branches came out 0.1 to 0.2 ns off their aim on the global routes after the first.
if {[info exists ::env(SRAM_BRANCH_ROUNDS)] && $::env(SRAM_BRANCH_ROUNDS) > 1} {
    set second {}
    foreach branch $branches change $changes {
        lassign $branch clock net pins aim before kind
        set after [lindex [latency_spread $pins func_slow] 1]
        if {abs($after - $aim) > 0.03} {
            if {$kind eq "root"} {
                set change "$change; then [aim_root $clock [get_cells $net] $pins $aim $after 1]"
            } else {
                set change "$change; then [aim_branch $clock $pins $aim $after 1]"
            }
        }
        lappend second $change
    }
    set changes $second
    detailed_placement
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
    estimate_parasitics -global_routing
}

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
repair_design_unheld -slew_margin $::env(GLOBAL_ROUTE_ELECTRICAL_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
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
