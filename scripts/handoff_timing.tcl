# run as: sta -exit scripts/handoff_timing.tcl, with CORNER, MODE and OUT
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set tolerance 0.0005

proc fail {message} {
    puts "FAIL handoff timing: $message"
    exit 1
}

foreach lib [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
    read_liberty $lib
}
read_verilog $out/chabazite.v
link_design chabazite
read_spef $out/chabazite_$corner.spef

# constraints must read without a message, since a dropped line would only show as a warning
set in [open $out/chabazite_$mode.sdc]
set constraints [read $in]
close $in
if {[regexp -line {^[ \t]*source\M.*$} $constraints line]} {
    fail "chabazite_$mode.sdc sources a file: $line"
}
sta::redirect_string_begin
set failed [catch {read_sdc $out/chabazite_$mode.sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
    fail "chabazite_$mode.sdc does not read: $error"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    fail "chabazite_$mode.sdc: $line"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "clock [get_name $clock] is ideal in chabazite_$mode.sdc"
    }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set table [open $out/reports/timing_${mode}_$corner.txt w]
puts $table [format "%-7s %-5s %10.4f %10.4f" $mode $corner $setup $hold]
close $table

# the same slacks as the session that wrote the constraints
set in [open $out/reports/constraints_$mode.txt]
set written {}
foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
    lassign $line row_mode row_corner row_setup row_hold
    dict set written $row_corner [list $row_setup $row_hold]
}
close $in
lassign [dict get $written $corner] written_setup written_hold
if {abs($setup - $written_setup) > $tolerance || abs($hold - $written_hold) > $tolerance} {
    fail [format "%s %s: setup %.4f, hold %.4f ns here, %.4f and %.4f ns where the constraints were written" \
        $mode $corner $setup $hold $written_setup $written_hold]
}
puts [format "PASS handoff timing: %s %s, setup %.4f ns, hold %.4f ns, as where the constraints were written" \
    $mode $corner $setup $hold]
