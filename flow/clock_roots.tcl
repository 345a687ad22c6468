# ECO of the channel roots on the routed layout, sourced by the eco stage where the settings give
# CLOCK_ROOT_ECO_LATE. The roots are aimed on the global routes, but detailed routing can still make a
# root's registers later than their target: on the first layout of release 1.4.2 generator 0's table
# data came out 0.185 ns late at sign-off, 0.118 ns more than on the global routes, behind a gated
# branch that ran from the gate at the channel's open end 0.7 mm out through two tree levels and back
# to two buffers of one load each beside the root. A root whose registers are later than their target
# by more than CLOCK_ROOT_ECO_LATE on the extracted layout is hung from the net above such a chain of
# buffers, where that lands nearest the target; the buffers that it passes are removed, their places
# filled, and the net that the root joins is routed again. The layout must be extracted and the
# constraints read before this runs.

source flow/schedule.tcl
source flow/channel_roots.tcl

proc input_terms {net} {
    lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

proc input_term_of {inst} {
    lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0
}

lassign [schedule_levels] levels pin_group

# each late root: its registers' latency on the extracted layout, and the chain of buffers of one load
# above it
set plans {}
set report [open $::env(REPORTS_DIR)/clock_roots_eco.txt w]
puts $report [format "%-9s %-22s %4s %7s %7s %9s  %s" clock root pins aim_ns routed predicted change]
foreach root [get_cells -quiet channel_clock*] {
    set target [root_target $root $levels $pin_group]
    if {![llength $target]} continue
    lassign $target clock sinks aim
    set routed [lindex [latency_spread $sinks func_slow] 1]
    if {$routed - $aim <= $::env(CLOCK_ROOT_ECO_LATE)} continue
    set root_inst [sta::sta_to_db_inst $root]
    set root_term [input_term_of $root_inst]
    set chain {}
    set candidates {}
    set net [$root_term getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [llength [input_terms $net]] != 1} break
        lappend chain $inst
        set net [[input_term_of $inst] getNet]
        lappend candidates [list $chain $net]
    }
    lappend plans [list $clock $root_inst $root_term $sinks $aim $routed $candidates]
}

# each candidate is tried on estimates, as a change from the root's own place in the tree, and the one
# that lands nearest the aim is kept where it is nearer than the routed latency
set touched {}
set removed {}
foreach plan $plans {
    lassign $plan clock root_inst root_term sinks aim routed candidates
    set name [$root_inst getName]
    if {![llength $candidates]} {
        puts $report [format "%-9s %-22s %4d %7.3f %7.3f %9s  %s" $clock $name [llength $sinks] $aim $routed - \
            "kept: no buffer of one load above it"]
        continue
    }
    $root_inst setDoNotTouch 0
    set own [$root_term getNet]
    set base [placed_latency $sinks]
    set best [list [expr {abs($routed - $aim)}] "" $routed]
    foreach candidate $candidates {
        lassign $candidate chain upper
        $root_term disconnect
        $root_term connect $upper
        set predicted [expr {$routed + [placed_latency $sinks] - $base}]
        if {abs($predicted - $aim) < [lindex $best 0]} {
            set best [list [expr {abs($predicted - $aim)}] $candidate $predicted]
        }
        $root_term disconnect
        $root_term connect $own
    }
    lassign $best - candidate predicted
    if {$candidate eq ""} {
        puts $report [format "%-9s %-22s %4d %7.3f %7.3f %9.3f  %s" $clock $name [llength $sinks] $aim $routed $routed \
            "kept: no chain lands nearer"]
        $root_inst setDoNotTouch 1
        continue
    }
    lassign $candidate chain upper
    $root_term disconnect
    $root_term connect $upper
    set passed {}
    foreach inst $chain {
        lappend passed "[$inst getName] ([[$inst getMaster] getName])"
        set out [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        $inst setDoNotTouch 0
        $out setDoNotTouch 0
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    $root_inst setDoNotTouch 1
    lappend touched $upper
    puts $report [format "%-9s %-22s %4d %7.3f %7.3f %9.3f  %s" $clock $name [llength $sinks] $aim $routed $predicted \
        "hung from [$upper getName], past [join $passed {, }]"]
}
close $report
puts [read [set in [open $::env(REPORTS_DIR)/clock_roots_eco.txt]]][close $in]

# the removed buffers' places are filled, and the nets that the roots joined are routed again
if {[llength $removed]} {
    filler_placement $::env(FILL_CELLS)
    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/clock_roots_drc.rpt -verbose 1
    puts "clock root ECO: [llength $removed] buffers removed, [llength [lsort -unique $touched]] nets routed again"
}
