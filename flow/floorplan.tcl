read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source flow/queries.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)

# netlist area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set dbu [$block getDbUnitsPerMicron]

# outline
# frozen with the RTL as inputs, so that a later netlist change cannot move them; until the freeze
# they are derived from the netlist at 53% of the core less the keep-out and 1.2:1
set keepout_share 0.3
set site_width 0.48
set row_height 3.78
if {$::env(DIE_AREA) eq ""} {
    set utilization 0.53
    set aspect 1.2
    set area [expr {($cell_area + $macro_area) / $utilization / (1.0 - $keepout_share * $keepout_share)}]
    set width [expr {ceil(sqrt($area * $aspect) / $site_width) * $site_width}]
    set height [expr {ceil($width / $aspect / $row_height) * $row_height}]
    set margin_x [expr {16 * $site_width}]
    set margin_y [expr {2 * $row_height}]
    set die_area [lmap value [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] {format %.2f $value}]
    set core_area [lmap value [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] {format %.2f $value}]
    puts "floorplan: outline from the netlist, DIE_AREA = $die_area, CORE_AREA = $core_area"
} else {
    set die_area $::env(DIE_AREA)
    set core_area $::env(CORE_AREA)
}
lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_area margin_x margin_y core_urx core_ury
set core_width [expr {$core_urx - $margin_x}]
set core_height [expr {$core_ury - $margin_y}]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# north-east keep-out for the DAC PLL
set keepout_x [expr {$core_urx - ceil($keepout_share * $core_width / $site_width) * $site_width}]
set keepout_y [expr {$core_ury - ceil($keepout_share * $core_height / $row_height) * $row_height}]
# the row right under the keep-out is cut too, since its upper rail would lie half inside
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($keepout_y * $dbu)} continue
    set origin [$row getOrigin]
    set sites [expr {(round($keepout_x * $dbu) - [lindex $origin 0]) / [$row getSpacing]}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}
set tech [ord::get_db_tech]
odb::dbBlockage_create $block {*}[lmap value [list $keepout_x $keepout_y $core_urx $core_ury] { expr {round($value * $dbu)} }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        {*}[lmap value [list $keepout_x $keepout_y $die_urx $die_ury] { expr {round($value * $dbu)} }]
}

puts [format "floorplan: cells %.0f um2 with registers as scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, keep-out from (%.2f, %.2f)" \
    $core_width $core_height [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] $keepout_x $keepout_y]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - ($core_urx - $keepout_x) * ($core_ury - $keepout_y))}]]

write_db $::env(RESULTS_DIR)/floorplan.odb
