# run as: openroad -exit scripts/handoff_views.tcl, with CORNER (slow or fast) and OUT
# one corner per session, so that each timing view carries its own clock-to-output
set corner $::env(CORNER)
set out $::env(OUT)
set results $::env(RESULTS_DIR)
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
    read_liberty $lib
}
read_def $results/final.def

# parasitics of the corner, as the clock report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $out/chabazite_$corner.spef.raw
set in [open $out/chabazite_$corner.spef.raw]
set text [read $in]
close $in
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "no capacitance unit in the extracted parasitics"
}
set channel [open $out/chabazite_$corner.spef w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
close $channel
file delete $out/chabazite_$corner.spef.raw
read_spef $out/chabazite_$corner.spef

# the functional constraints without the ports' driving cell, which would enter every arc
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
set channel [open $out/view_$corner.sdc w]
foreach line [split $constraints \n] {
    if {[string match "set_driving_cell*" $line]} continue
    puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name chabazite_$corner $out/chabazite_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/chabazite.lef
    write_verilog $out/chabazite.v
}
