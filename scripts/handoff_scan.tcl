# run as: tclsh scripts/handoff_scan.tcl CHAINS NETLIST TABLE
lassign $argv chain_file netlist table_file
set layout $::env(LAYOUT_COMMIT)
set make_target $::env(HANDOFF_TARGET)
set scan_period 40.0

set chains {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains [list $index $clock $length]
    }
}
close $in
if {[llength $chains] != 8} {
    puts stderr "handoff scan: [llength $chains] chains in $chain_file, 8 expected"
    exit 1
}

# scan flops and latches of the hand-off netlist; every scan flop must be on a chain
set in [open $netlist]
set text [read $in]
close $in
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} $text]
set latches [regexp -all -line {^\s*sg13g2_dl[hl]\w*\s} $text]
set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
if {$chained != $scan_flops} {
    puts stderr "handoff scan: $chained flops on the chains, $scan_flops scan flops in $netlist"
    exit 1
}
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 2}]]

set out [open $table_file w]
puts $out ".. written by scripts/handoff_scan.tcl (make $make_target) from the scan chain report and netlist of the layout of $layout"
puts $out ""
puts $out ".. list-table:: scan chains, layout of $layout"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - chain"
puts $out "     - ports"
puts $out "     - clock tree"
puts $out "     - flip-flops"
foreach chain $chains {
    lassign $chain index clock length
    puts $out "   * - $index"
    puts $out "     - ``scan_in\[$index\]``, ``scan_out\[$index\]``"
    puts $out "     - $clock"
    puts $out "     - $length"
}
puts $out ""
puts $out [format "The chains hold %d scan flip-flops. The longest takes %d shift cycles, %.1f us at %.0f MHz. The netlist contains %d latch cells." \
    $scan_flops $longest [expr {$longest * $scan_period / 1000.0}] [expr {1000.0 / $scan_period}] $latches]
close $out
