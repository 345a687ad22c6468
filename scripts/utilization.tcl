# run as: openroad -exit scripts/utilization.tcl, with STAGE placed or final
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $results/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the keep-out is the one placement blockage of the floorplan
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "utilization: $stage.def has [llength $blockages] placement blockages, not the one keep-out"
}
set keepout [[lindex $blockages 0] getBBox]
set core [$block getCoreArea]
set free_area [expr {(double([$core dx]) * [$core dy] - double([$keepout getDX]) * [$keepout getDY]) / $dbu / $dbu}]

# cells and macros, fill cells left out; none may reach into the keep-out
set cell_area 0.0
set macro_area 0.0
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend intruders [$inst getName]
    }
}
set utilization [expr {($cell_area + $macro_area) / $free_area}]

set out [open $results/reports/utilization_$stage.txt w]
puts $out [format "%-30s %12s" item value]
puts $out [format "%-30s %12.0f" "standard cells um2" $cell_area]
puts $out [format "%-30s %12.0f" "macros um2" $macro_area]
puts $out [format "%-30s %12.0f" "core less keep-out um2" $free_area]
puts $out [format "%-30s %11.2f%%" "utilization" [expr {100 * $utilization}]]
puts $out [format "%-30s %12d" "cells in the keep-out" [llength $intruders]]
close $out
puts [read [set in [open $results/reports/utilization_$stage.txt]]][close $in]

set misses {}
if {[llength $intruders]} {
    lappend misses "[llength $intruders] cells in the keep-out, first [lindex $intruders 0]"
}
# utilization is a measured figure: the outline is frozen, and repair, ties and the tree add to it
if {[llength $misses]} {
    puts "utilization: [join $misses {; }]"
    exit 1
}
puts "utilization: no cell in the keep-out"
