source flow/queries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [micron $block [$core xMin]]
set core_lly [micron $block [$core yMin]]
set core_urx [micron $block [$core xMax]]
set core_ury [micron $block [$core yMax]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_y [micron $block [$keepout yMin]]
set row_height 3.78
set site_width 0.48

set roles [sram_roles $block]
set master [[dict get $roles delay] getMaster]
set sram_width [micron $block [$master getWidth]]
set sram_height [micron $block [$master getHeight]]
set sram_rows [expr {int(ceil($sram_height / $row_height))}]

# logic that belongs beside one SRAM: the cells on its signal pins, and for the
# carrier buffers and the delay line their whole module
# nets with many loads (clocks, resets, enables) span the block and tie none of them to the channel
proc channel_area {block sram prefixes} {
    set members {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict set members [$inst getName] $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach prefix $prefixes {
            if {[string first $prefix [plain_name $inst]] == 0} {
                dict set members [$inst getName] $inst
            }
        }
    }
    set area 0.0
    dict for {name inst} $members {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

# channel between a facing pair, in rows
# the channel is filled to half its area, so its registers stay at the pins and leave room for the wires
set channel_density 0.5
set channel_least 8
proc channel_rows {area} {
    global sram_width channel_density row_height channel_least
    expr {max($channel_least, int(ceil($area / ($sram_width * $channel_density) / $row_height)))}
}

# Where the settings give a track usage, a channel is also tall enough for the wires of its two
# SRAMs' signal pins to leave through its open end on the horizontal layers, at that usage of the
# tracks that global routing leaves free. Pins tied to a constant end at their tie cell.
proc signal_pins {sram} {
    set count 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}

proc horizontal_tracks_per_micron {block} {
    set tracks 0.0
    foreach name {Metal3 Metal5} {
        set adjustment 0.0
        if {[dict exists $::env(GLOBAL_ROUTE_ADJUSTMENTS) $name]} {
            set adjustment [dict get $::env(GLOBAL_ROUTE_ADJUSTMENTS) $name]
        }
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
        set pitch [micron $block [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
        set tracks [expr {$tracks + (1.0 - $adjustment) / $pitch}]
    }
    return $tracks
}

proc pair_rows {area upper lower} {
    global block row_height
    set rows [channel_rows $area]
    if {![info exists ::env(CHANNEL_TRACK_USAGE)] || $::env(CHANNEL_TRACK_USAGE) eq ""} {
        return $rows
    }
    set pins [expr {[signal_pins $upper] + ($lower eq "" ? 0 : [signal_pins $lower])}]
    set height [expr {$pins / ([horizontal_tracks_per_micron $block] * $::env(CHANNEL_TRACK_USAGE))}]
    puts [format "macros: %d signal pins at %s need %.1f um of channel" $pins [plain_name $upper] $height]
    expr {max($rows, int(ceil($height / $row_height)))}
}

set carrier_area {}
for {set k 0} {$k < 4} {incr k} {
    set sram [dict get $roles carrier$k]
    set prefix [string range [plain_name $sram] 0 [string first u_sram [plain_name $sram]]-1]
    dict set carrier_area $k [channel_area $block $sram [list $prefix]]
}
set generators [llength [dict keys $roles generator*]]
set east {}
for {set g 0} {$g < $generators} {incr g} {
    lappend east [dict get $roles generator$g]
}
lappend east [dict get $roles delay]

# the output stage sits in the delay line's channel, beside the out_* pins
set east_area {}
foreach sram $east {
    set prefixes {}
    if {$sram eq [dict get $roles delay]} {
        set prefixes {u_delay_line. u_output.}
    }
    lappend east_area [channel_area $block $sram $prefixes]
}

# south strip: ring node, threshold controller, clock and reset logic across the core
set south_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(u_ring_node|u_threshold_ctrl|u_clock_mux_)} [plain_name $inst]]} {
        set south_area [expr {$south_area + [cell_area $inst]}]
    }
}
set south_rows [expr {max(8, int(ceil($south_area / (($core_urx - $core_llx) * 0.5) / $row_height)))}]
set south_top [expr {$core_lly + $south_rows * $row_height}]

# a column is a list of pairs from north to south; each pair is {upper lower channel_rows}
proc column_rows {pairs} {
    global sram_rows
    set rows 0
    foreach pair $pairs {
        lassign $pair upper lower channel
        incr rows [expr {$sram_rows + $channel + ($lower eq "" ? 0 : $sram_rows)}]
    }
    expr {$rows + 2 * ([llength $pairs] - 1)}
}

# stacks the pairs down from the row at top; upper SRAMs face south (N), lower ones north (FS)
proc place_column {pairs x top} {
    global row_height sram_rows
    set y $top
    foreach pair $pairs {
        lassign $pair upper lower channel
        set y [expr {$y - $sram_rows * $row_height}]
        place_sram $upper $x $y R0
        set y [expr {$y - $channel * $row_height}]
        if {$lower ne ""} {
            set y [expr {$y - $sram_rows * $row_height}]
            place_sram $lower $x $y MX
        }
        set y [expr {$y - 2 * $row_height}]
    }
}

proc place_sram {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# west column: the carrier buffers, carrier 0 to the north
set west_pairs {}
foreach {upper lower} {0 1 2 3} {
    set rows [pair_rows [expr {[dict get $carrier_area $upper] + [dict get $carrier_area $lower]}] \
        [dict get $roles carrier$upper] [dict get $roles carrier$lower]]
    lappend west_pairs [list [dict get $roles carrier$upper] [dict get $roles carrier$lower] $rows]
}
set west_rows [column_rows $west_pairs]
set free_rows [expr {int(round(($core_ury - $south_top) / $row_height))}]
if {$west_rows > $free_rows} {
    error "west column needs $west_rows rows, $free_rows are free above the south strip"
}
set west_top [expr {$south_top + ($west_rows + ($free_rows - $west_rows) / 2) * $row_height}]
place_column $west_pairs $core_llx $west_top

# east column below the keep-out: the pulse tables, then the delay line nearest the south strip
set east_pairs {}
foreach {upper lower} $east {upper_area lower_area} $east_area {
    set area [expr {$upper_area + ($lower_area eq "" ? 0.0 : $lower_area)}]
    lappend east_pairs [list $upper $lower [pair_rows $area $upper $lower]]
}
set east_rows [column_rows $east_pairs]
set east_top [expr {$keepout_y - 2 * $row_height}]
set east_bottom [expr {$east_top - $east_rows * $row_height}]
if {$east_bottom < $south_top} {
    error [format "east column of %d SRAMs reaches down to %.2f um, into the south strip that ends at %.2f um" \
        [llength $east] $east_bottom $south_top]
}
set east_x [expr {$core_llx + floor(($core_urx - $sram_width - $core_llx) / $site_width) * $site_width}]
place_column $east_pairs $east_x $east_top

# a layout that replaces a released one keeps the released layout's macros where its table puts them
if {[info exists ::env(FLOORPLAN_TABLE)] && $::env(FLOORPLAN_TABLE) ne ""} {
    set moved {}
    set listed 0
    foreach row [floorplan_table macro] {
        lassign $row name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "macro $name of $::env(FLOORPLAN_TABLE) is not in the netlist"
        }
        incr listed
        if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y]} {
            # the column placement above fixed it, and a fixed instance does not move
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend moved [plain_name $inst]
        }
    }
    if {$listed != [llength [dict values $roles]]} {
        error "$::env(FLOORPLAN_TABLE) lists $listed macros, the netlist has [llength [dict values $roles]]"
    }
    puts "macros: [llength $moved] of $listed moved to $::env(FLOORPLAN_TABLE) [join $moved {, }]"
}

# rows that touch an SRAM go too, or their rails would run along its edge with no way up.
# the side halo keeps the cells' n-well 1.8 um from the SRAM's own (NW.b1), which 1.92 um missed by 0.12
cut_rows -halo_width_x 2.88 -halo_width_y 1.0

# every macro inside the core, clear of the keep-out and of each other
proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set macros [dict values $roles]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[plain_name $inst] lies outside the core"
    }
    if {[overlap $box $keepout]} {
        error "[plain_name $inst] reaches into the keep-out"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [$other getBBox] $box]} {
            error "[plain_name $inst] overlaps [plain_name $other]"
        }
    }
}

puts [format "macros: south strip %d rows up to %.2f um" $south_rows $south_top]
puts [format "macros: west column %d rows from %.2f um down, east column %d rows from %.2f to %.2f um" \
    $west_rows $west_top $east_rows $east_top $east_bottom]
foreach pair [concat $west_pairs $east_pairs] {
    lassign $pair upper lower rows
    puts [format "macros: channel of %d rows under %s" $rows [plain_name $upper]]
}

write_db $::env(RESULTS_DIR)/macros.odb
