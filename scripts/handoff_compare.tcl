# run as: tclsh scripts/handoff_compare.tcl REPORTS DEF TABLE [SIGNOFF_REPORT ...]
# the timing views are read from the hand-off folder that holds REPORTS
package require json
lassign $argv reports def table_file
set signoff_reports [lrange $argv 3 end]
set layout $::env(LAYOUT_COMMIT)
set make_target $::env(HANDOFF_TARGET)

proc signoff_figure {figures kind mode corner} {
    foreach {name value} $figures {
        if {[regexp "^${kind}_slack_${mode}_${corner}_\[^_\]+_\[^_\]+_ns\$" $name]} {
            return $value
        }
    }
    return ""
}

proc required {file} {
    if {![file exists $file]} {
        puts stderr "handoff compare: $file is missing"
        exit 1
    }
    return $file
}

# an RST list-table: caption line, header option and one header row
proc table_head {out caption headings} {
    puts $out ".. list-table:: $caption"
    puts $out "   :header-rows: 1"
    puts $out ""
    foreach heading $headings {
        puts $out [expr {$heading eq [lindex $headings 0] ? "   * - $heading" : "     - $heading"}]
    }
}

# clock-to-output arcs of a timing view: pin, clock, edge and rise or fall to the load index and delays
proc output_arcs {file} {
    set arcs {}
    set templates {}
    set in [open $file]
    set text [read $in]
    close $in
    set pin ""
    set related ""
    set type ""
    set table ""
    set template ""
    set index {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^lu_table_template\((\S+)\)} $line -> template]} {
            set table template
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
            set table ""
        } elseif {[regexp {^timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^(cell_rise|cell_fall)\((\S*)\)} $line -> table template]} {
            set index [expr {[dict exists $templates $template] ? [dict get $templates $template] : {}}]
        } elseif {[regexp {^\w+\(} $line]} {
            if {![regexp {^(index_1|values)\(} $line]} { set table "" }
        }
        if {$table eq ""} continue
        if {[regexp {^index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
            if {$table eq "template"} {
                dict set templates $template $index
                set table ""
            }
        } elseif {[regexp {^values\("([^"]+)"\)} $line -> numbers] && $type in {rising_edge falling_edge}} {
            dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
            set table ""
        }
    }
    return $arcs
}

# the fast view of each mode must come out faster than the slow one on every clock-to-output arc,
# since a view written with the slow corner loaded too carries the slow clock-to-output and hides
# hold misses at the chip
set views [file dirname $reports]
set outputs {}
set faults {}
foreach mode $::env(HANDOFF_MODES) {
    foreach corner {slow fast} {
        set arcs($corner) [output_arcs [required $views/chabazite_${mode}_$corner.lib]]
    }
    if {![dict size $arcs(slow)]} {
        lappend faults "$mode: the slow view has no clock-to-output arc"
    }
    if {[lsort [dict keys $arcs(slow)]] ne [lsort [dict keys $arcs(fast)]]} {
        lappend faults "$mode: the slow and fast views have different clock-to-output arcs"
        continue
    }
    dict for {key slow} $arcs(slow) {
        lassign $key pin clock
        lassign $slow index slow_values
        lassign [dict get $arcs(fast) $key] fast_index fast_values
        if {$fast_index ne $index || [llength $fast_values] != [llength $slow_values]} {
            lappend faults "$mode [join $key { }]: the views have different load indices"
            continue
        }
        foreach slow_value $slow_values fast_value $fast_values {
            if {$fast_value >= $slow_value} {
                lappend faults "$mode [join $key { }]: $fast_value ns fast, $slow_value ns slow"
                break
            }
        }
        dict lappend outputs [list $mode $clock] [list $pin [lindex $slow_values 0] [lindex $fast_values 0] [lindex $index 0]]
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts stderr "handoff compare: $fault"
    }
    puts stderr "handoff compare: [llength $faults] faults in the clock-to-output arcs of the views"
    exit 1
}

# a sign-off report counts only where it read this very DEF and timed it
set digest [lindex [exec sha256sum $def] 0]
set figures {}
set source ""
foreach file $signoff_reports {
    set in [open $file]
    set report [json::json2dict [read $in]]
    close $in
    if {[dict exists $report inputs $def] && [dict get $report inputs $def] eq $digest &&
        [signoff_figure [dict get $report figures] setup func slow] ne ""} {
        set figures [dict get $report figures]
        set source $file
        break
    }
}

set out [open $table_file w]
puts $out ".. written by scripts/handoff_compare.tcl (make $make_target), layout of $layout"
puts $out ""
if {$source eq ""} {
    puts $out "No sign-off report of this layout was found, so the hand-off slacks stand alone."
} else {
    puts $out "Sign-off figures from ``$source``."
}
puts $out ""
table_head $out "worst slack in ns, hand-off views in sta and sign-off" \
    {mode corner "setup, hand-off" "setup, sign-off" "hold, hand-off" "hold, sign-off" "largest difference"}
foreach mode $::env(HANDOFF_MODES) {
    foreach corner {slow fast} {
        set in [open [required $reports/timing_${mode}_$corner.txt]]
        lassign [read $in] - - setup hold
        close $in
        set signoff_setup [signoff_figure $figures setup $mode $corner]
        set signoff_hold [signoff_figure $figures hold $mode $corner]
        set difference ""
        if {$signoff_setup ne "" && $signoff_hold ne ""} {
            set difference [format "%.1f ps" [expr {1000 * max(abs($setup - $signoff_setup), abs($hold - $signoff_hold))}]]
            set signoff_setup [format %.4f $signoff_setup]
            set signoff_hold [format %.4f $signoff_hold]
        }
        puts $out "   * - $mode"
        foreach cell [list $corner $setup $signoff_setup $hold $signoff_hold $difference] {
            puts $out [string trimright "     - $cell"]
        }
    }
}

set loads [lsort -unique [lmap row [concat {*}[dict values $outputs]] {lindex $row 3}]]
puts $out ""
table_head $out "clock-to-output of the timing views in ns, at the smallest load of their tables ([join $loads {, }] pF)" \
    {mode clock outputs slow fast "largest fast to slow"}
dict for {key rows} $outputs {
    set slow [lmap row $rows {lindex $row 1}]
    set fast [lmap row $rows {lindex $row 2}]
    set ratio [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex $row 2] / [lindex $row 1]}}]]
    puts $out "   * - [lindex $key 0]"
    puts $out "     - [lindex $key 1]"
    puts $out "     - [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]"
    puts $out [format "     - %.3f to %.3f" [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
    puts $out [format "     - %.3f to %.3f" [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    puts $out [format "     - %.2f" $ratio]
}
close $out
