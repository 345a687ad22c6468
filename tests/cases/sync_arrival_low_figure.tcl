# writes a copy of the arrival figures with the figure of one configuration replaced
package require csv
lassign $argv configuration figure good bad
set in [open $good]
set rows [lmap line [split [string trim [read $in]] \n] {csv::split $line}]
close $in

set column [lsearch -exact [lindex $rows 0] figure_ns]
set changed 0
set out [open $bad w]
foreach row $rows {
    if {[lindex $row 0] eq $configuration && $column >= 0} {
        lset row $column $figure
        incr changed
    }
    puts $out [csv::join $row]
}
close $out
if {$changed != 1} {
    error "$changed rows of $configuration with a figure_ns column in $good, 1 expected"
}
