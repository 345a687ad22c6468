# run as: openroad -exit scripts/handoff_timing_model.tcl, with CORNER, MODE and OUT
# one corner a session: with both loaded, the fast view would carry the slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set corner_libraries [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $corner_libraries {
    read_liberty $lib
}
read_def $::env(RESULTS_DIR)/final.def
read_spef $out/chabazite_$corner.spef

# the view takes its delays from whatever the session holds, so nothing of another corner may be loaded
if {[llength [sta::scenes]] != 1} {
    error "[llength [sta::scenes]] scenes loaded, the $corner corner alone expected"
}
set expected [lsort [lmap file $corner_libraries {file normalize $file}]]
set loaded [lsort [lmap lib [get_libs *] {file normalize [get_property $lib filename]}]]
if {$loaded ne $expected} {
    error "libraries loaded: $loaded; the $corner corner has $expected"
}

# the hand-off constraints without the ports' driving cell, which would enter every arc
set in [open $out/chabazite_$mode.sdc]
set constraints [read $in]
close $in
set model_constraints $out/reports/timing_model_${mode}_$corner.sdc
set channel [open $model_constraints w]
foreach line [split $constraints \n] {
    if {[string match "set_driving_cell*" $line]} continue
    puts $channel $line
}
close $channel
read_sdc $model_constraints
write_timing_model -library_name chabazite_${mode}_$corner -cell_name chabazite $out/chabazite_${mode}_$corner.lib
