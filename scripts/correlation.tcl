set stage $::env(CORRELATION_STAGE)
set out_dir $::env(CORRELATION_DIR)
set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)]
file mkdir $out_dir

# endpoints from sign-off's view
# the worst setup ends of func at slow and the worst hold ends of every mode at fast, each pin once
proc signoff_ends {mode corner side role count} {
    set in [open $::env(CORRELATION_SIGNOFF)/timing/$mode/$corner/sta.tsv]
    set worst [dict create]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ne $role} continue
        set pin [lindex $fields 5]
        set slack [lindex $fields 4]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
        }
    }
    close $in
    lrange [lsort -stride 2 -index 1 -real $worst] 0 [expr {2 * $count - 1}]
}

array set signoff_corner $::env(SIGNOFF_CORNERS)
set count $::env(CORRELATION_ENDS)
set checks [list [list setup func_slow [signoff_ends func $signoff_corner(slow) max setup $count]]]
foreach mode {func shift capture} {
    lappend checks [list hold ${mode}_fast [signoff_ends $mode $signoff_corner(fast) min hold $count]]
}

# the layout of the stage, timed as the flow times it there
set database [dict get {placed placed.odb global_route cts.odb routed final.odb signoff final.odb} $stage]
read_db $::env(RESULTS_DIR)/$database
# parasitics that the steps write go to the correlation folder
set ::env(RESULTS_DIR) $out_dir
source flow/scenes.tcl

switch $stage {
    placed {
        # The placement step reads no extraction rules and estimates from the platform's layer values,
        # which its RC script sets again here.
        source $::env(PLATFORM_DIR)/setRC.tcl
        if {[corner_rc]} {
            set_cut_resistance
        }
        foreach {mode sdc} $modes {
            define_mode $mode $sdc
        }
        estimate_for_scenes -placement
    }
    global_route {
        estimate_parasitics -placement
        constrain_built_tree $modes
        foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_report_file $out_dir/congestion.rpt
        estimate_for_scenes -global_routing
    }
    routed {
        constrain_built_tree $modes
        extract_for_scenes
        constrain_built_tree $modes
    }
    signoff {
        constrain_built_tree $modes
        foreach corner {slow fast} {
            foreach scene [scenes_of_corner $corner] {
                read_spef -corner $scene $::env(CORRELATION_SIGNOFF)/parasitics/$signoff_corner($corner).spef
            }
        }
        constrain_built_tree $modes
    }
}

# worst slack of every scene, to hold the session to the flow's own reports
set summary [open $out_dir/${stage}_summary.txt w]
puts $summary [format "%-13s %9s %9s" scene setup_wns hold_wns]
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        puts $summary [format "%-13s %9.4f %9.4f" ${mode}_$corner \
            [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
    }
}
close $summary

# slack at each end, in ns; a dash where the end is missing or untimed at this stage
proc end_slack {pin side scene} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        return -
    }
    set ends [find_timing_paths -to $found -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return -
    }
    format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]
}

set table [open $out_dir/$stage.tsv w]
foreach check $checks {
    lassign $check role scene ends
    set side [expr {$role eq "setup" ? "max" : "min"}]
    foreach {pin reported} $ends {
        puts $table [join [list $role $scene $pin [end_slack $pin $side $scene] $reported] \t]
    }
}
close $table

# parts of the worst setup paths
# Delays are read off the expanded report: a line at an input pin is wire, any other line of the data
# path is cell. The derate is worked out from the 5% late and early factors of the constraints, less
# the pessimism that reconvergence takes back.
proc numbers_and_text {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
        lappend numbers [lindex $words 0]
        set words [lrange $words 1 end]
    }
    list $numbers [join $words]
}

proc path_parts {text startpoint} {
    set parts [dict create launch 0.0 cell 0.0 wire 0.0 capture 0.0 crpr 0.0 setup 0.0 uncertainty 0.0 slack 0.0]
    set section launch
    set previous_time 0.0
    set edge 0.0
    set closed 0
    foreach line [split $text \n] {
        lassign [numbers_and_text $line] numbers words
        if {![llength $numbers]} continue
        set time [lindex $numbers end]
        set delay [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0}]
        if {[regexp {^[\^v] (\S+) } $words -> pin]} {
            if {$section eq "launch" && $pin eq $startpoint} {
                dict set parts launch $previous_time
                set section data
            }
            if {$section eq "data"} {
                set kind cell
                if {$pin ne $startpoint && [get_property [get_pins $pin] direction] eq "input"} {
                    set kind wire
                }
                dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
            }
            if {$section eq "capture" && !$closed} {
                dict set parts capture [expr {$time - $edge}]
            }
            set previous_time $time
        } elseif {$words eq "data arrival time" && $section eq "data"} {
            set section capture
        } elseif {$section eq "capture" && [string match "clock * edge)" $words]} {
            set edge $time
        } elseif {$section eq "launch" && [string match "clock network delay*" $words]} {
            set previous_time $time
        } elseif {$section eq "capture" && [string match "clock network delay*" $words]} {
            dict set parts capture [expr {$time - $edge}]
        } elseif {$words eq "clock reconvergence pessimism"} {
            dict set parts crpr $delay
            set closed 1
        } elseif {$words eq "clock uncertainty"} {
            dict set parts uncertainty $delay
            set closed 1
        } elseif {[string match "library setup time" $words]} {
            dict set parts setup $delay
        } elseif {[string match "slack*" $words]} {
            dict set parts slack $time
        }
    }
    set late [expr {[dict get $parts launch] + [dict get $parts cell] + [dict get $parts wire]}]
    dict set parts derate [expr {0.05 / 1.05 * $late + 0.05 / 0.95 * [dict get $parts capture] - [dict get $parts crpr]}]
    return $parts
}

set worst [lrange [lindex $checks 0 2] 0 [expr {2 * $::env(CORRELATION_PATHS) - 1}]]
set paths [open $out_dir/${stage}_paths.rpt w]
set parts_table [open $out_dir/${stage}_parts.tsv w]
puts $parts_table [join {endpoint launch cell wire capture crpr setup uncertainty derate slack} \t]
foreach {pin reported} $worst {
    set found [get_pins -quiet $pin]
    if {![llength $found]} continue
    set ends [find_timing_paths -to $found -path_delay max -scenes func_slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set startpoint [get_full_name [get_property [lindex $ends 0] startpoint]]
    with_output_to_variable text {
        report_checks -to $found -path_delay max -scenes func_slow -format full_clock_expanded -fields {input_pin cap slew} -digits 4
    }
    puts $paths $text
    set parts [path_parts $text $startpoint]
    puts $parts_table [join [concat [list $pin] [lmap key {launch cell wire capture crpr setup uncertainty derate slack} {
        format %.4f [dict get $parts $key]
    }]] \t]
}
close $paths
close $parts_table
