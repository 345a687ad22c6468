# run as: openroad -exit scripts/handoff_views.tcl, with CORNER (slow or fast) and OUT
set corner $::env(CORNER)
set out $::env(OUT)
set results $::env(RESULTS_DIR)

source scripts/corner_layout.tcl
read_corner_layout $results $corner

# parasitics of the corner
# sign-off's corners take the nominal rules with capacitance 12% up (slow) or down (fast) and
# resistance as extracted; the scaling goes into the values, so the units stay standard
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $out/chabazite_$corner.spef
set in [open $out/chabazite_$corner.spef]
set header [read $in 2000]
close $in
foreach unit {"*T_UNIT 1 NS" "*C_UNIT 1 PF" "*R_UNIT 1 OHM"} {
    if {[string first $unit $header] < 0} {
        error "chabazite_$corner.spef lacks the unit line '$unit'"
    }
}

# abstract and netlist do not depend on the corner
if {$corner ne "slow"} {
    exit
}

# bloating obstructs every occupied layer over the whole block, so TopMetal1 is opened again over
# the keep-out, where the floorplan leaves it to the supply straps alone
write_abstract_lef -bloat_occupied_layers $out/chabazite.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin]]
    }
}
if {$keepout eq ""} {
    error "no Metal5 obstruction reaches the north-east corner of the die"
}
# coordinates as the LEF writer prints them
lassign [lmap value [list {*}$keepout [$die xMax] [$die yMax]] {
    string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}] keepout_x keepout_y width height
set in [open $out/chabazite.lef]
set text [read $in]
close $in
set whole "    LAYER TopMetal1 ;\n     RECT  0 0 $width $height ;\n"
set outside "    LAYER TopMetal1 ;\n     RECT  0 0 $width $keepout_y ;\n     RECT  0 $keepout_y $keepout_x $height ;\n"
set obstruction_start [string first "  OBS\n" $text]
set at [string first $whole $text $obstruction_start]
if {$obstruction_start < 0 || $at < 0} {
    error "the abstract has no TopMetal1 obstruction over the whole block"
}
set channel [open $out/chabazite.lef w]
puts -nonewline $channel [string replace $text $at [expr {$at + [string length $whole] - 1}] $outside]
close $channel

write_verilog $out/chabazite.v
