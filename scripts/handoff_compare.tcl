# run as: tclsh scripts/handoff_compare.tcl REPORTS DEF TABLE [SIGNOFF_REPORT ...]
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
puts $out ".. list-table:: worst slack in ns, hand-off views in sta and sign-off"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {mode corner "setup, hand-off" "setup, sign-off" "hold, hand-off" "hold, sign-off" "largest difference"} {
    puts $out [expr {$heading eq "mode" ? "   * - $heading" : "     - $heading"}]
}
foreach mode $::env(HANDOFF_MODES) {
    foreach corner {slow fast} {
        set file $reports/timing_${mode}_$corner.txt
        if {![file exists $file]} {
            puts stderr "handoff compare: $file is missing"
            exit 1
        }
        set in [open $file]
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
close $out
