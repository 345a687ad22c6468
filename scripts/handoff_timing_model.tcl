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
foreach lib [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
    read_liberty $lib
}
read_def $::env(RESULTS_DIR)/final.def
read_spef $out/chabazite_$corner.spef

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
