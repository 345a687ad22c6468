source flow/queries.tcl
read_db $::env(RESULTS_DIR)/macros.odb

set block [ord::get_db_block]
set roles [sram_roles $block]
set row_height 3.78

# the pin edge of an SRAM and that of the SRAM it faces across its channel, in um
proc channel_edges {block roles sram} {
    global row_height
    set box [$sram getBBox]
    set facing_down [expr {[$sram getOrient] eq "R0"}]
    set edge [expr {$facing_down ? [$box yMin] : [$box yMax]}]
    set partner ""
    dict for {role other} $roles {
        set other_box [$other getBBox]
        if {$other eq $sram || [$other_box xMin] != [$box xMin]} continue
        if {$facing_down && [$other getOrient] eq "MX" && [$other_box yMax] <= $edge} {
            if {$partner eq "" || [$other_box yMax] > $partner} { set partner [$other_box yMax] }
        }
        if {!$facing_down && [$other getOrient] eq "R0" && [$other_box yMin] >= $edge} {
            if {$partner eq "" || [$other_box yMin] < $partner} { set partner [$other_box yMin] }
        }
    }
    set edge [micron $block $edge]
    if {$partner eq ""} {
        set partner [expr {$facing_down ? $edge - 8 * $row_height : $edge + 8 * $row_height}]
    } else {
        set partner [micron $block $partner]
    }
    list $edge $partner
}

proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# carriers on the west edge, each beside its own buffer, carrier 0 to the north
set placed {}
for {set k 0} {$k < 4} {incr k} {
    set sram [dict get $roles carrier$k]
    lassign [channel_edges $block $roles $sram] edge partner
    set middle [expr {($edge + $partner) / 2.0}]
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
        set span [list $middle [micron $block [$box yMax]]]
    } else {
        set span [list [micron $block [$box yMin]] $middle]
    }
    set names [port_names $block car${k}_*]
    set_io_pin_constraint -pin_names $names -region left:[join [lsort -real $span] -]
    lappend placed {*}$names
}
set names [concat [port_names $block clk_mod] [port_names $block rst_mod_n]]
set_io_pin_constraint -pin_names $names -region left:*
lappend placed {*}$names

# composite output on the east edge at the delay line's channel, below the keep-out
lassign [channel_edges $block $roles [dict get $roles delay]] edge partner
set names [concat [port_names $block out_valid] [port_names $block out_data*]]
set_io_pin_constraint -pin_names $names -region right:[join [lsort -real [list $edge $partner]] -]
lappend placed {*}$names

# register ring, the other clocks and resets, and test on the south edge
set names {}
foreach pattern {ring_* clk_smp rst_smp_n clk_ring rst_ring_n scan_*} {
    lappend names {*}[port_names $block $pattern]
}
set_io_pin_constraint -pin_names $names -region bottom:*
lappend placed {*}$names

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}

# a layout that replaces a released one takes every signal pin from the released layout's table,
# so that the two abstracts have the same pins
if {[info exists ::env(FLOORPLAN_TABLE)] && $::env(FLOORPLAN_TABLE) ne ""} {
    set tech [ord::get_db_tech]
    set from_table {}
    foreach row [floorplan_table pin] {
        lassign $row name layer xmin ymin xmax ymax
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port $name of $::env(FLOORPLAN_TABLE) is not in the netlist"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $xmin $ymin $xmax $ymax
        $bpin setPlacementStatus PLACED
        lappend from_table $name
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $from_table} {
            error "port [$bterm getName] is not in $::env(FLOORPLAN_TABLE)"
        }
    }
    puts "pins: [llength $from_table] pins from $::env(FLOORPLAN_TABLE)"
} else {
    exclude_io_pin_region -region top:*
    place_pins -hor_layers Metal3 -ver_layers Metal2
}

write_db $::env(RESULTS_DIR)/pins.odb
