# run as: openroad -exit scripts/hold_area.tcl
set results $::env(RESULTS_DIR)
set budget 0.08

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $results/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold repair names each cell it adds holdN; fill cells are no logic and stay out of the total
proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $inst]}]
        incr hold_cells
        dict incr kinds [$master getName]
    }
}
if {$cell_area == 0.0} {
    error "hold area: no standard cells in $results/final.def"
}

set share [expr {$hold_area / $cell_area}]
set out [open $results/reports/hold_area.txt w]
puts $out [format "%-24s %10s" item value]
puts $out [format "%-24s %10d" "hold cells" $hold_cells]
puts $out [format "%-24s %10.0f" "hold area um2" $hold_area]
puts $out [format "%-24s %10.0f" "standard-cell area um2" $cell_area]
puts $out [format "%-24s %9.2f%%" "share" [expr {100 * $share}]]
puts $out [format "%-24s %9.2f%%" "budget" [expr {100 * $budget}]]
puts $out ""
dict for {kind count} $kinds {
    puts $out [format "%-24s %10d" $kind $count]
}
close $out
puts [read [set in [open $results/reports/hold_area.txt]]][close $in]

if {$share >= $budget} {
    puts [format "hold area: %.2f%% of the standard-cell area, budget %.0f%%" [expr {100 * $share}] [expr {100 * $budget}]]
    exit 1
}
puts "hold area: met"
