# run as: tclsh scripts/handoff_schedule.tcl REPORTS DEF SCHEDULE TABLE
lassign $argv reports def schedule_file table_file
set layout $::env(LAYOUT_COMMIT)
set make_target $::env(HANDOFF_TARGET)
set views {}
foreach mode $::env(HANDOFF_MODES) {
    lappend views slow_$mode fast_$mode
}

source [file join [file dirname [info script]] .. flow schedule.tcl]
set kinds {
    sram_pin {a clock pin of the group sram, held to its target}
    read_data_pin {a register of the group read_data, listed where it is the one farthest from its target at a corner}
}

# rows of each view; a view older than the layout is stale
set rows {}
set keys {}
foreach view $views {
    set file $reports/schedule_$view.txt
    if {![file exists $file]} {
        puts stderr "handoff schedule: $file is missing; run the clock report of this layout"
        exit 1
    }
    if {[file mtime $file] < [file mtime $def]} {
        puts stderr "handoff schedule: $file is older than $def; run the clock report of this layout"
        exit 1
    }
    lassign [split $view _] corner mode
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] row_mode clock group pin count target mean earliest latest verdict
        set key [list $row_mode $clock $group $pin]
        if {$key ni $keys} {
            lappend keys $key
        }
        dict set rows $key $corner [list $count $target $mean $earliest $latest $verdict]
    }
    close $in
}

# the pin of each scheduled group farthest from its target at each corner, in whole picoseconds as the
# clock report judges it, and the first in the report's order where several are as far
set worst {}
foreach key $keys {
    lassign $key mode clock group pin
    if {![string match *_pin $group]} continue
    set owner [list $mode $clock [string range $group 0 end-4]]
    dict for {corner values} [dict get $rows $key] {
        lassign $values - target latency
        set offset [expr {round($latency * 1000) - round($target * 1000)}]
        if {![dict exists $worst $owner $corner] || abs($offset) > abs([lindex [dict get $worst $owner $corner] 2])} {
            dict set worst $owner $corner [list $pin $latency $offset]
        }
    }
}

# pins kept in the schedule: every SRAM pin, and of the read data registers the worst at either corner
set listed {}
foreach key $keys {
    lassign $key mode clock group pin
    if {$group eq "read_data_pin"} {
        set owner [list $mode $clock read_data]
        if {$pin ni [lmap corner {slow fast} {lindex [dict get $worst $owner $corner] 0}]} continue
    }
    lappend listed $key
}

set out [open $schedule_file w]
puts $out "# skew schedule of chabazite, measured on the routed layout of $layout"
puts $out "# written by scripts/handoff_schedule.tcl from the clock report (scripts/clock_report.tcl)"
puts $out "# latency: late arrival of the rising clock edge at the pin, derates included, parasitics extracted"
puts $out "# at the corner; mean, earliest and latest are taken over the pins of the row, in ns"
puts $out "# verdict: every pin of a scheduled group within 0.15 ns of its target, free registers within the insertion and skew limits"
puts $out "#"
puts $out "# targets from the schedule table $::env(SCHEDULE_TABLE), as offsets from L at the slow and fast corners, in ns"
foreach row [schedule_rows] {
    lassign $row clock group pin slow fast reason
    puts $out [format "# %-8s %-10s %-4s %6s %6s  %s" $clock $group $pin $slow $fast $reason]
}
puts $out "#"
foreach {kind text} $kinds {
    puts $out [format "# %-13s %s" $kind $text]
}
puts $out ""
set format "%-7s %-8s %-13s %-56s %5s %11s %9s %13s %11s %-7s %11s %9s %13s %11s %s"
puts $out [format $format mode clock group pin pins \
    slow_target slow_mean slow_earliest slow_latest verdict fast_target fast_mean fast_earliest fast_latest verdict]
foreach key $listed {
    set values {}
    set count ""
    foreach corner {slow fast} {
        if {![dict exists $rows $key $corner]} {
            puts stderr "handoff schedule: [join $key { }] is missing at the $corner corner"
            exit 1
        }
        lassign [dict get $rows $key $corner] count target mean earliest latest verdict
        lappend values $target $mean $earliest $latest $verdict
    }
    puts $out [format $format {*}$key $count {*}$values]
}
close $out

# group means against their targets, for the integration notes
set out [open $table_file w]
puts $out ".. written by scripts/handoff_schedule.tcl (make $make_target) from the clock report of the layout of $layout"
puts $out ""
puts $out ".. list-table:: clock latency by group, in ns, layout of $layout"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {mode clock group pins "slow mean" "slow target" "fast mean" "fast target" verdict} {
    puts $out [expr {$heading eq "mode" ? "   * - $heading" : "     - $heading"}]
}
foreach key $keys {
    lassign $key mode clock group pin
    if {[string match *_pin $group]} continue
    lassign [dict get $rows $key slow] count slow_target slow_mean - - slow_verdict
    lassign [dict get $rows $key fast] - fast_target fast_mean - - fast_verdict
    set missed [lmap {corner verdict} [list slow $slow_verdict fast $fast_verdict] {
        if {$verdict eq "met"} continue
        set corner
    }]
    set verdict [expr {[llength $missed] ? "missed at [join $missed { and }]" : "met"}]
    set cells [list $mode $clock [string map {_ " "} $group] $count $slow_mean $slow_target $fast_mean $fast_target $verdict]
    set cells [lmap cell $cells {
        if {$cell eq "-"} { set cell "" } else { set cell }
    }]
    puts $out "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        puts $out [string trimright "     - $cell"]
    }
}

# the worst pin of each scheduled group against its target
puts $out ""
puts $out ".. list-table:: scheduled pin farthest from its target, by group and corner, in ns, layout of $layout"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {mode clock group corner pin latency target difference verdict} {
    puts $out [expr {$heading eq "mode" ? "   * - $heading" : "     - $heading"}]
}
dict for {owner by_corner} $worst {
    lassign $owner mode clock group
    foreach corner {slow fast} {
        lassign [dict get $by_corner $corner] pin latency offset
        lassign [dict get $rows [list $mode $clock ${group}_pin $pin] $corner] - target - - - verdict
        set cells [list $mode $clock [string map {_ " "} $group] $corner "``$pin``" $latency $target \
            [format %+.3f [expr {$offset / 1000.0}]] $verdict]
        puts $out "   * - [lindex $cells 0]"
        foreach cell [lrange $cells 1 end] {
            puts $out "     - $cell"
        }
    }
}
close $out
