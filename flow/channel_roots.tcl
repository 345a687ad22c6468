# clock tree queries shared by the global-route stage (flow/route.tcl), which aims the channel roots,
# and the eco stage (flow/clock_roots.tcl), which hangs late ones higher; flow/schedule.tcl must be
# sourced first

# clock pins below a net, through the buffers and inverters of the tree
proc clock_sinks {net} {
    set sinks {}
    set nets [list [get_nets $net]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [get_pins -of_objects $current -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [lindex [get_lib_cells [get_property $cell ref_name]] 0]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# mean and latest latency of the pins at func slow, on estimates from the placement
proc placed_latency {pins} {
    estimate_parasitics -placement
    lindex [latency_spread $pins func_slow] 1
}

proc latest_placed_latency {pins} {
    estimate_parasitics -placement
    lindex [latency_spread $pins func_slow] 3
}

# L of each clock (the mean latency of its free registers at func slow, on the parasitics loaded) and
# the schedule group of every free and read-data register, as a list of two dicts
proc schedule_levels {} {
    set levels [dict create]
    set pin_group [dict create]
    foreach clock {clk_smp clk_mod clk_ring} {
        set groups [schedule_groups $clock]
        dict set levels $clock [lindex [latency_spread [dict get $groups free] func_slow] 1]
        foreach group {free read_data} {
            foreach pin [dict get $groups $group] {
                dict set pin_group [get_full_name $pin] $group
            }
        }
    }
    list $levels $pin_group
}

# the clock, scheduled registers and aim at slow of a channel root, or nothing where fewer than two
# scheduled registers hang below it; the aim is L plus the mean target offset of its registers
proc root_target {root levels pin_group} {
    set sinks [clock_sinks [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]]
    set sinks [lmap pin $sinks {expr {[dict exists $pin_group [get_full_name $pin]] ? $pin : [continue]}}]
    if {[llength $sinks] < 2} {
        return {}
    }
    set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
    set offset [shared_or_mean [lmap pin $sinks {schedule_offset $clock [dict get $pin_group [get_full_name $pin]] [get_full_name $pin] slow}]]
    list $clock $sinks [expr {[dict get $levels $clock] + $offset}]
}
