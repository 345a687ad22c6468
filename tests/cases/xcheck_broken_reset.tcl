# writes a copy of the functional netlist in which the clk_smp reset synchronizer
# no longer sees rst_smp_n, so the clk_smp logic is never reset
lassign $argv source target

set stream [open $source]
set netlist [read $stream]
close $stream

# the register itself, not the net of the same name
if {![regexp -indices {\\u_reset_sync_smp\.stage1\$\S*\s+\(} $netlist found]} {
    puts stderr "no clk_smp reset synchronizer in $source"
    exit 1
}
set start [lindex $found 0]
set end [string first ";" $netlist $start]
if {$end < 0} {
    puts stderr "no clk_smp reset synchronizer in $source"
    exit 1
}
set instance [string range $netlist $start $end]
if {[regsub {\.D\([^)]*\)} $instance ".D(1'b1)" broken] != 1} {
    puts stderr "the clk_smp reset synchronizer in $source has no D connection"
    exit 1
}

set stream [open $target w]
puts -nonewline $stream [string replace $netlist $start $end $broken]
close $stream
