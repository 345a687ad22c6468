# run as: openroad -exit scripts/handoff_constraints.tcl, with MODE (func, shift or capture) and OUT
# the hand-off SPEFs of both corners must be in OUT
set mode $::env(MODE)
set out $::env(OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(RESULTS_DIR)/final.def
read_spef -corner slow $out/chabazite_slow.spef
read_spef -corner fast $out/chabazite_fast.spef

# both corners are loaded, so each port budget counts from the register nearest the mean
# arrival at both corners together, and one file serves the chip's slow and fast scenes
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)] $mode]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $out/chabazite_$mode.sdc

# worst slack of each corner, for the read-back in a fresh session
set table [open $out/reports/constraints_$mode.txt w]
puts $table [format "%-7s %-5s %10s %10s" mode corner setup_ns hold_ns]
foreach corner {slow fast} {
    puts $table [format "%-7s %-5s %10.4f %10.4f" $mode $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $table
puts [read [set in [open $out/reports/constraints_$mode.txt]]][close $in]

set in [open $out/chabazite_$mode.sdc]
set written [read $in]
close $in
if {[regexp -line {^[ \t]*source\M.*$} $written line]} {
    error "chabazite_$mode.sdc still sources a file: $line"
}
