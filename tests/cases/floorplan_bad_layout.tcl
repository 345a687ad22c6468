# writes a copy of the placed DEF with one fault for most items of the floorplan check
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# delay-line SRAM turned upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_delay_line* [$inst getName]]} {
        set before [$inst getBBox]
        set llx [$before xMin]
        set lly [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        set after [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $llx - [$after xMin]}] [expr {$y + $lly - [$after yMin]}]
        $inst setPlacementStatus FIRM
    }
}

# out_valid on the north edge
place_pin -pin_name out_valid -layer Metal2 -location [list 200.0 [expr {double([$die yMax]) / $dbu - 0.4}]] -pin_size {0.3 0.8}

# one cell and one Metal1 wire in the keep-out
foreach inst [$block getInsts] {
    if {[string match sg13g2_inv_1 [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$keepout xMin] + 20 * $dbu}] [expr {[$keepout yMin] + 20 * $dbu}]
        set net [[$inst findITerm Y] getNet]
        break
    }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint [expr {[$keepout xMin] + 10 * $dbu}] [expr {[$keepout yMin] + 30 * $dbu}]
$encoder addPoint [expr {[$keepout xMin] + 60 * $dbu}] [expr {[$keepout yMin] + 30 * $dbu}]
$encoder end

# chain 1: the SCD pins of its 10th and 11th flops swapped, which leaves a loop of one flop
set flops {}
set stream [open $::env(SCAN_CHAIN_LIST)]
set chain ""
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain eq "1"} {
        lappend flops [$block findInst [string trim $line]]
    }
}
close $stream
set first [[lindex $flops 9] findITerm SCD]
set second [[lindex $flops 10] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# bottom row removed, which moves the core edge off the frozen outline
set bottom ""
foreach row [$block getRows] {
    if {$bottom eq "" || [[$row getBBox] yMin] < [[$bottom getBBox] yMin]} {
        set bottom $row
    }
}
odb::dbRow_destroy $bottom

write_def $::env(BAD_DEF)
