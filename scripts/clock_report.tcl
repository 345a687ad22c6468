# run as: openroad -exit scripts/clock_report.tcl, with CORNER (slow or fast) and MODE (func, shift or capture)
set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(RESULTS_DIR)
set insertion_limit 2.7
set skew_limit 0.6
set schedule_tolerance 0.15

# layout, views of the corner, parasitics extracted from the routed layout
source scripts/corner_layout.tcl
read_corner_layout $results $corner
read_corner_parasitics $results $corner $results/reports/clock_${corner}_$mode.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)] $mode]
set_propagated_clock [all_clocks]
source flow/schedule.tcl

# rows of the hand-off schedule, written before the verdict so that a miss still shows there
proc schedule_row {clock group pin count target mean least most verdict} {
    global schedule mode
    set times [lmap value [list $target $mean $least $most] {
        if {$value eq "-"} { set value } else { format %.3f $value }
    }]
    puts $schedule [join [list $mode $clock $group $pin $count {*}$times $verdict] \t]
}

# difference in whole picoseconds, so that a verdict agrees with the printed figures
proc offset_ps {latency target} {
    expr {round($latency * 1000) - round($target * 1000)}
}

proc pin_line {clock group name latency target verdict {note ""}} {
    string trimright [format "%-9s %-10s %-56s %9.3f %9.3f %+8.3f %9s  %s" \
        $clock $group $name $latency $target [expr {[offset_ps $latency $target] / 1000.0}] $verdict $note]
}

proc miss_text {latency target} {
    set offset [offset_ps $latency $target]
    format "%.3f ns against %.3f ns, %.3f ns %s" $latency $target [expr {abs($offset) / 1000.0}] \
        [expr {$offset < 0 ? "early" : "late"}]
}

# every clock of the mode against the limits, the schedule in func only
set misses {}
set pin_lines {}
set within_lines {}
set scheduled 0
set off 0
set table [open $results/reports/clock_${corner}_$mode.txt w]
set schedule [open $results/reports/schedule_${corner}_$mode.txt w]
puts $schedule [join {mode clock group pin pins target_ns mean_ns earliest_ns latest_ns verdict} \t]
puts $table [format "%-9s %-10s %6s %8s %8s %8s %9s %9s" clock group pins mean_ns min_ns max_ns target_ns verdict]
set clock_groups {}
foreach clock [lmap found [all_clocks] {get_name $found}] {
    set groups [schedule_groups $clock]
    dict set clock_groups $clock $groups
    lassign [latency_spread [dict get $groups free]] count level least most
    set insertion $most
    foreach group {read_data sram} {
        if {[llength [dict get $groups $group]]} {
            set insertion [expr {max($insertion, [lindex [latency_spread [dict get $groups $group]] 3])}]
        }
    }
    set verdict [expr {$insertion <= $insertion_limit && $most - $least <= $skew_limit ? "met" : "missed"}]
    if {$verdict eq "missed"} {
        lappend misses "$clock: insertion [format %.3f $insertion] ns, skew [format %.3f [expr {$most - $least}]] ns"
    }
    puts $table [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %9s %9s" $clock free $count $level $least $most "-" $verdict]
    schedule_row $clock free - $count - $level $least $most $verdict
    if {$mode ne "func"} continue

    # each scheduled pin against its target, L and the schedule table's offset at this corner
    foreach group {read_data sram} {
        if {![llength [dict get $groups $group]]} continue
        set latencies {}
        set targets {}
        foreach pin [dict get $groups $group] {
            set name [get_full_name $pin]
            dict set latencies $name [pin_latency $pin]
            dict set targets $name [expr {$level + [schedule_offset $clock $group $name $corner]}]
        }
        set names [lsort -dictionary [dict keys $latencies]]
        set values [dict values $latencies]
        set count [llength $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        set target [shared_or_mean [dict values $targets]]
        set worst [lindex $names 0]
        set missed {}
        set within {50 0 100 0 150 0}
        foreach name $names {
            set offset [expr {abs([offset_ps [dict get $latencies $name] [dict get $targets $name]])}]
            if {$offset > round($schedule_tolerance * 1000)} {
                lappend missed $name
            }
            if {$offset > abs([offset_ps [dict get $latencies $worst] [dict get $targets $worst]])} {
                set worst $name
            }
            foreach bound {50 100 150} {
                if {$offset <= $bound} {
                    dict incr within $bound
                }
            }
        }
        lappend within_lines [format "%-9s %-10s %6d %6d %6d %6d" $clock $group $count {*}[dict values $within]]
        incr scheduled $count
        incr off [llength $missed]
        set verdict [expr {[llength $missed] ? "missed" : "met"}]
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        puts $table [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %9.3f %9s" $clock $group $count $mean $least $most $target $verdict]
        schedule_row $clock $group - $count $target $mean $least $most $verdict
        foreach name $names {
            set latency [dict get $latencies $name]
            set pin_target [dict get $targets $name]
            set pin_verdict [expr {$name in $missed ? "missed" : "met"}]
            schedule_row $clock ${group}_pin $name 1 $pin_target $latency $latency $latency $pin_verdict
            if {$group eq "sram"} {
                lappend pin_lines [pin_line $clock $group $name $latency $pin_target $pin_verdict]
                if {$pin_verdict eq "missed"} {
                    lappend misses "$clock sram $name: [miss_text $latency $pin_target]"
                }
            }
        }

        # read data registers in one line, by the pin farthest from its target
        if {$group eq "read_data"} {
            set latency [dict get $latencies $worst]
            set pin_target [dict get $targets $worst]
            lappend pin_lines [pin_line $clock $group $worst $latency $pin_target $verdict \
                "worst of $count, [llength $missed] off"]
            if {[llength $missed]} {
                lappend misses "$clock read_data: [llength $missed] of $count pins off, worst $worst: [miss_text $latency $pin_target]"
            }
        }
    }
}
close $schedule

if {$mode eq "func"} {
    puts $table ""
    puts $table [format "%-9s %-10s %-56s %9s %9s %8s %9s" clock group pin latency_ns target_ns off_ns verdict]
    foreach line $pin_lines {
        puts $table $line
    }
    puts $table ""
    puts $table "$off of $scheduled scheduled pins more than $schedule_tolerance ns off their targets"
    puts $table ""
    puts $table [format "%-9s %-10s %6s %6s %6s %6s" clock group pins 50ps 100ps 150ps]
    foreach line $within_lines {
        puts $table $line
    }
    puts $table "scheduled pins within 50, 100 and 150 ps of their targets"
}
# Every clock gate with the latency at its clock pin and of the register and SRAM pins behind it, and
# the scheduled groups among them, since a gate in front of a group is part of that group's branch
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
    return ""
}

if {$mode eq "func"} {
    set behind {}
    dict for {clock groups} $clock_groups {
        foreach group {free read_data sram} {
            foreach pin [dict get $groups $group] {
                set gate [gate_of [sta::sta_to_db_pin $pin]]
                if {$gate eq ""} continue
                dict lappend behind $gate [list $group [pin_latency $pin]]
            }
        }
    }
    puts $table ""
    puts $table [format "%-9s %-62s %9s %6s %8s %8s  %s" clock gate latency_ns pins min_ns max_ns groups]
    set gates [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
        dict set gates [get_full_name $cell] $cell
    }
    foreach name [lsort -dictionary [dict keys $gates]] {
        set cell [dict get $gates $name]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        if {![dict exists $behind $name]} {
            lappend misses "clock gate $name: no register or SRAM clock pin behind it"
            continue
        }
        set sinks [dict get $behind $name]
        set latencies [lmap sink $sinks {lindex $sink 1}]
        set members [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
        puts $table [format "%-9s %-62s %9.3f %6d %8.3f %8.3f  %s" $clock $name [pin_latency $clock_pin] [llength $sinks] \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [join $members ,]]
    }
    puts $table "clock gates: latency at the gate's clock pin and at the pins behind it"
}

puts $table ""
puts $table "insertion delay at most $insertion_limit ns, skew among free registers at most $skew_limit ns,\
    every scheduled pin within $schedule_tolerance ns of its target"
puts $table "latency is the late arrival of the rising edge, derates included, $corner corner, $mode mode"
close $table
puts [read [set in [open $results/reports/clock_${corner}_$mode.txt]]][close $in]

if {[llength $misses]} {
    puts "clock report: [llength $misses] misses"
    foreach miss $misses {
        puts "  $miss"
    }
    exit 1
}
puts "clock report: $corner $mode met"
