set check_name "FLOORPLAN CHECK"
source checks/check_results.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc names {objects {count 4}} {
    set text [join [lrange [lmap object $objects {string map {\\ ""} [$object getName]}] 0 [expr {$count - 1}]] ", "]
    if {[llength $objects] > $count} {
        append text " and [expr {[llength $objects] - $count}] more"
    }
    return $text
}

# layout
set layout_read 0
if {[info exists ::env(PLACED_ODB)] && $::env(PLACED_ODB) ne ""} {
    set layout $::env(PLACED_ODB)
    if {![file readable $layout]} {
        result 0 layout "$layout is missing"
    } elseif {[catch {read_db $layout} message]} {
        result 0 layout "$layout could not be read: $message"
    } else {
        set layout_read 1
    }
} elseif {[info exists ::env(PLACED_DEF)] && $::env(PLACED_DEF) ne ""} {
    set layout $::env(PLACED_DEF)
    set lefs {}
    foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
        lappend lefs {*}[env_or $name ""]
    }
    set missing [lmap file [concat $lefs [list $layout]] {expr {[file readable $file] ? [continue] : $file}}]
    if {[env_or TECH_LEF ""] eq "" || [env_or SC_LEF ""] eq ""} {
        result 0 layout "TECH_LEF and SC_LEF must name the LEF files of the layout"
    } elseif {[llength $missing] > 0} {
        result 0 layout "missing: [join $missing {, }]"
    } elseif {[catch {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $layout
    } message]} {
        result 0 layout "$layout could not be read: $message"
    } else {
        set layout_read 1
    }
} else {
    result 0 layout "neither PLACED_DEF nor PLACED_ODB is set"
}
if {!$layout_read} {
    finish
}

if {[catch {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [box [$block getDieArea]]
    set core [box [$block getCoreArea]]
    lassign $core core_llx core_lly core_urx core_ury
    set core_width [expr {$core_urx - $core_llx}]
    set core_height [expr {$core_ury - $core_lly}]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
} message]} {
    result 0 layout "no core, die or rows: $message"
    finish
}

# keep-out: the hard placement blockage in the north-east corner of the core
set keepout ""
foreach blockage [$block getBlockages] {
    set blockage_box [box [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $blockage_box 2] == $core_urx && [lindex $blockage_box 3] == $core_ury} {
        set keepout $blockage_box
    }
}
set nominal_width [expr {0.3 * $core_width}]
set nominal_height [expr {0.3 * $core_height}]

# the contents are checked up to the die corner, where the PLL abuts the block
if {$keepout eq ""} {
    set region [list [expr {round($core_urx - $nominal_width)}] [expr {round($core_ury - $nominal_height)}] {*}[lrange $die 2 3]]
} else {
    set region [list {*}[lrange $keepout 0 1] {*}[lrange $die 2 3]]
}
lassign $region keepout_x keepout_y

item keep-out {
    if {$keepout eq ""} {
        result 0 keep-out "no hard placement blockage ends at the north-east corner of the core"
    } else {
        set width [expr {[lindex $keepout 2] - [lindex $keepout 0]}]
        set height [expr {[lindex $keepout 3] - [lindex $keepout 1]}]
        set text [format "%.2f x %.2f um in the north-east corner, target %.2f x %.2f um (30%% of the core) +/- one site or row" \
            [um $width] [um $height] [um $nominal_width] [um $nominal_height]]
        result [expr {abs($width - $nominal_width) <= $site_width && abs($height - $nominal_height) <= $row_height}] keep-out $text
    }
}

item "keep-out obstructions" {
    set covered {}
    foreach obstruction [$block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        set layer [$obstruction_box getTechLayer]
        if {$layer eq "NULL"} continue
        set other [box $obstruction_box]
        if {[lindex $other 0] <= [lindex $region 0] && [lindex $other 1] <= [lindex $region 1] &&
            [lindex $other 2] >= [lindex $region 2] && [lindex $other 3] >= [lindex $region 3]} {
            lappend covered [$layer getName]
        }
    }
    set missing [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} {expr {$layer in $covered ? [continue] : $layer}}]
    if {[llength $missing] == 0 && "TopMetal1" ni $covered} {
        result 1 "keep-out obstructions" "Metal1 to Metal5 obstructed up to the die corner, TopMetal1 open"
    } elseif {[llength $missing] > 0} {
        result 0 "keep-out obstructions" "no obstruction over the keep-out on [join $missing {, }]"
    } else {
        result 0 "keep-out obstructions" "TopMetal1 is obstructed, so the supply straps cannot cross"
    }
}

# signal wires, shape by shape: nets in the keep-out and nets off Metal2 to Metal5
set keepout_nets {}
set off_layer_nets {}
set wired 0
set wire_error ""
if {[catch {
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set inside 0
        set off_layer ""
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set rect [$shape cget -shape]
                if {[$rect isVia]} {
                    if {[overlap [box $rect] $region]} {
                        set inside 1
                    }
                    continue
                }
                set layer [[$rect getTechLayer] getName]
                if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                    set off_layer $layer
                }
                if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && [overlap [box $rect] $region]} {
                    set inside 1
                }
            }
        }
        if {$inside} {
            lappend keepout_nets $net
        }
        if {$off_layer ne ""} {
            lappend off_layer_nets "[$net getName] on $off_layer"
        }
    }
} message]} {
    set wire_error "signal wires could not be read: $message"
}

item "keep-out contents" {
    set found {}
    set bad_rows [lmap row $rows {expr {[overlap [box [$row getBBox]] $region] ? $row : [continue]}}]
    if {[llength $bad_rows] > 0} {
        lappend found "[count [llength $bad_rows] row] ([names $bad_rows 2])"
    }
    set bad_insts {}
    set bad_macros {}
    foreach inst [$block getInsts] {
        if {[overlap [box [$inst getBBox]] $region]} {
            if {[[$inst getMaster] isBlock]} {
                lappend bad_macros $inst
            } else {
                lappend bad_insts $inst
            }
        }
    }
    if {[llength $bad_macros] > 0} {
        lappend found "[count [llength $bad_macros] macro] ([names $bad_macros 2])"
    }
    if {[llength $bad_insts] > 0} {
        lappend found "[count [llength $bad_insts] cell] ([names $bad_insts 2])"
    }

    # supply wires and vias, by their lower and upper layer
    set low_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
    set supply_shapes 0
    set crossing 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![overlap [box $shape] $region]} continue
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {[llength [lmap layer $layers {expr {$layer in $low_metals ? $layer : [continue]}}]] > 0} {
                    incr supply_shapes
                } else {
                    incr crossing
                }
            }
        }
    }
    if {$supply_shapes > 0} {
        lappend found "[count $supply_shapes {supply shape}] on Metal1 to Metal5"
    }

    if {$wire_error ne ""} {
        error $wire_error
    }
    if {[llength $keepout_nets] > 0} {
        lappend found "wires of [count [llength $keepout_nets] {signal net}] ([names $keepout_nets 2])"
    }

    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[[$pin_box getTechLayer] getName] in $low_metals && [overlap [box $pin_box] $region]} {
                    lappend pins $bterm
                }
            }
        }
    }
    if {[llength $pins] > 0} {
        lappend found "[count [llength [lsort -unique $pins]] {port pin}] ([names [lsort -unique $pins] 2])"
    }

    set text [format "from (%.2f, %.2f) to the die corner" [um $keepout_x] [um $keepout_y]]
    if {[llength $found] == 0} {
        result 1 "keep-out contents" "$text holds no row, cell, macro, or Metal1 to Metal5 shape of a wire, via or port; [count $crossing {supply shape}] above Metal5 cross it"
    } else {
        result 0 "keep-out contents" "$text holds [join $found {, }]"
    }
}

# outline: the die and core frozen with the RTL, exactly
# a derivative names its own in FROZEN_DIE_AREA and FROZEN_CORE_AREA, which are empty until its freeze
item outline {
    set die_target {0 0 1854.24 1549.80}
    set core_target {7.68 7.56 1846.56 1542.24}
    if {[info exists ::env(FROZEN_DIE_AREA)]} {
        set die_target $::env(FROZEN_DIE_AREA)
        set core_target [env_or FROZEN_CORE_AREA ""]
    }
    if {[llength $die_target] != 4 || [llength $core_target] != 4} {
        result 0 outline "no outline is frozen: FROZEN_DIE_AREA and FROZEN_CORE_AREA must give four values each"
    } else {
        set die_um [lmap value $die {um $value}]
        set core_um [lmap value $core {um $value}]
        set matches 1
        foreach value [concat $die_um $core_um] target [concat $die_target $core_target] {
            if {round($value * $dbu) != round($target * $dbu)} {
                set matches 0
            }
        }
        set text [format "die (%.2f %.2f %.2f %.2f), core (%.2f %.2f %.2f %.2f) um, frozen (%s), (%s)" \
            {*}$die_um {*}$core_um $die_target $core_target]
        result $matches outline $text
    }
}

# utilization is a measured figure since the outline is frozen
# the synthesized netlist is counted with every register in its scan form
item utilization {
    set netlist [env_or SYNTH_NETLIST build/flow/synth.v]
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start_area 0.0
    set start_cells 0
    foreach {match cell} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S+\s*\(} $text] {
        if {$cell eq "sg13g2_dfrbpq_1"} {
            set cell sg13g2_sdfrbpq_1
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "no LEF view of $cell from $netlist"
        }
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr start_cells
    }
    if {$start_cells == 0} {
        error "no standard cell read from $netlist"
    }

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set keepout_area [expr {[um [expr {$core_urx - max($keepout_x, $core_llx)}]] * [um [expr {$core_ury - max($keepout_y, $core_lly)}]]}]
    set free_area [expr {[um $core_width] * [um $core_height] - $keepout_area}]
    set start [expr {100.0 * ($start_area + $macro_area) / $free_area}]
    set placed [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
    puts [format "FIGURE utilization: synthesized %.2f%% (%d cells in scan form %.0f um2 and %d macros %.0f um2 over the core %.0f um2 less the keep-out %.0f um2), placed %.2f%% (%d cells %.0f um2)" \
        $start $start_cells $start_area $macros $macro_area [expr {[um $core_width] * [um $core_height]}] $keepout_area $placed $cells $cell_area]
}

# pin sides
item "pin sides" {
    lassign $die die_llx die_lly die_urx die_ury
    set misplaced {}
    set counts {west 0 east 0 south 0}
    set carrier_span {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp {^car(\d)_} $name -> carrier] || $name in {clk_mod rst_mod_n}} {
            set side west
        } elseif {[regexp {^out_(valid|data)} $name]} {
            set side east
        } elseif {[regexp {^(ring_|scan_)} $name] || $name in {clk_smp rst_smp_n clk_ring rst_ring_n}} {
            set side south
        } else {
            lappend misplaced "$name (no side given)"
            continue
        }
        set pin_boxes {}
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                lappend pin_boxes [box $pin_box]
            }
        }
        if {[llength $pin_boxes] == 0} {
            lappend misplaced "$name (not placed)"
            continue
        }
        foreach pin_box $pin_boxes {
            lassign $pin_box llx lly urx ury
            set at {}
            if {$llx <= $die_llx} { lappend at west }
            if {$urx >= $die_urx} { lappend at east }
            if {$lly <= $die_lly} { lappend at south }
            if {$ury >= $die_ury} { lappend at north }
            if {$side ni $at} {
                lappend misplaced "$name ([expr {[llength $at] ? [join $at /] : {inside}}], $side expected)"
                break
            }
            if {$side eq "east" && $ury > $keepout_y} {
                lappend misplaced "$name (east beside the keep-out)"
                break
            }
            if {[info exists carrier] && [string match car* $name]} {
                if {![dict exists $carrier_span $carrier]} {
                    dict set carrier_span $carrier [list $lly $ury]
                } else {
                    lassign [dict get $carrier_span $carrier] low high
                    dict set carrier_span $carrier [list [expr {min($low, $lly)}] [expr {max($high, $ury)}]]
                }
            }
        }
        dict incr counts $side
        unset -nocomplain carrier
    }

    # carrier k lies wholly north of carrier k + 1
    for {set k 0} {$k < 3} {incr k} {
        set next [expr {$k + 1}]
        if {![dict exists $carrier_span $k] || ![dict exists $carrier_span $next]} {
            lappend misplaced "carrier $k or $next (no pins)"
        } elseif {[lindex [dict get $carrier_span $k] 0] <= [lindex [dict get $carrier_span $next] 1]} {
            lappend misplaced "carrier $k (not north of carrier $next)"
        }
    }
    set text "[dict get $counts west] west, [dict get $counts east] east below the keep-out, [dict get $counts south] south"
    if {[llength $misplaced] == 0} {
        result 1 "pin sides" "$text, carriers 0 to 3 from north to south"
    } else {
        set shown [join [lrange $misplaced 0 5] ", "]
        if {[llength $misplaced] > 6} {
            append shown " and [expr {[llength $misplaced] - 6}] more"
        }
        result 0 "pin sides" "$shown"
    }
}

# SRAMs
item macros {
    set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults {}
    foreach inst $srams {
        set name [string map {\\ ""} [$inst getName]]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} {
            lappend faults "$name turned to [dict get {R90 W R180 S R270 E MY FN MYR90 FE MXR90 FW} $orient]"
        }
        lassign [box [$inst getBBox]] llx lly urx ury
        if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
            lappend faults "$name outside the core"
        }
        foreach other $srams {
            if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0 &&
                [overlap [box [$inst getBBox]] [box [$other getBBox]]]} {
                lappend faults "$name overlaps [string map {\\ ""} [$other getName]]"
            }
        }
    }
    if {[llength $srams] == 0} {
        result 0 macros "no macro in the layout"
    } elseif {[llength $faults] == 0} {
        result 1 macros "[llength $srams] SRAMs, each N or FS, inside the core, none overlapping"
    } else {
        result 0 macros "[llength $srams] SRAMs: [join $faults {, }]"
    }
}

# scan chains
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# the input port that drives a net through buffers and inverters
proc source_port {net} {
    while {1} {
        set from [driver $net]
        if {$from eq "" || [string match *dbBTerm* $from]} {
            return [expr {$from eq "" ? "" : [$from getName]}]
        }
        set master [[$from getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return ""
        }
        set net [[[$from getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# ports that reach a clock net through buffers, inverters, clock gates and clock muxes
proc clock_ports {net} {
    global clock_cache
    set key [$net getName]
    if {[info exists clock_cache($key)]} {
        return $clock_cache($key)
    }
    set from [driver $net]
    set ports {}
    if {$from eq ""} {
        set ports {}
    } elseif {[string match *dbBTerm* $from]} {
        set ports [list [$from getName]]
    } else {
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set inputs {A}
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set inputs {CLK}
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set inputs {A0 A1}
        } else {
            set inputs {}
            set ports [list "$master [string map {\\ ""} [$inst getName]]"]
        }
        foreach pin $inputs {
            set input_net [[$inst findITerm $pin] getNet]
            if {$input_net ne "NULL"} {
                lappend ports {*}[clock_ports $input_net]
            }
        }
    }
    set clock_cache($key) [lsort -unique $ports]
    return $clock_cache($key)
}

# scan elements after a net, each with the inversions on the way: SCD pins and scan_out ports,
# through buffers, delay cells, inverters, lockup latches and the gates that scan_mode holds open
# repair splits the Q net of a chain link into buffer and inverter trees, so the whole tree is searched
# hold repair puts delay cells on some links of a routed layout
proc scan_loads {net {inversions 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set through ""
        if {[regexp {^sg13g2_sdfrbpq_} $master]} {
            if {$pin eq "SCD"} {
                lappend loads [list $iterm $inversions]
            }
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
            set through X
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set through Y
        } elseif {[regexp {^sg13g2_dllrq_} $master] && $pin eq "D"} {
            set through Q
        } elseif {[regexp {^sg13g2_and2_} $master]} {
            set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
            if {[$other getNet] ne "NULL" && [source_port [$other getNet]] eq "scan_mode"} {
                set through X
            }
        }
        if {$through ne "" && [[$inst findITerm $through] getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [[$inst findITerm $through] getNet] [expr {$inversions + ($through eq "Y")}]]
        }
    }
    return $loads
}

set chain_flops {}
set chain_domains {}
set scan_flops [lmap inst [$block getInsts] {expr {[regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]] ? $inst : [continue]}}]

item "scan chains" {
    set faults {}
    set scan_in_ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
    set scan_out_ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
    if {[llength $scan_in_ports] != 8 || [llength $scan_out_ports] != 8} {
        lappend faults "[llength $scan_in_ports] scan_in and [llength $scan_out_ports] scan_out ports, 8 each expected"
    }
    set on_chain {}
    for {set index 0} {$index < [llength $scan_in_ports]} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set flops {}
        set end ""
        set inversions 0
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "chain $index has no scan_in\[$index\]"
            dict set chain_flops $index {}
            continue
        }
        set net [$bterm getNet]
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[count [llength $loads] {scan load}] after [count [llength $flops] flop]"
                break
            }
            lassign [lindex $loads 0] load link_inversions
            incr inversions $link_inversions
            if {[string match *dbBTerm* $load]} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            if {[dict exists $on_chain [$inst getName]]} {
                set end "a loop back to [string map {\\ ""} [$inst getName]]"
                break
            }
            dict set on_chain [$inst getName] $index
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set end "an open Q after [count [llength $flops] flop]"
                break
            }
        }
        if {$end ne "scan_out\[$index\]"} {
            lappend faults "chain $index from scan_in\[$index\] ends at $end"
        } elseif {$inversions % 2} {
            lappend faults "chain $index inverts, with $inversions inverters on the way"
        }
        dict set chain_flops $index $flops
    }

    set off_chain [lmap inst $scan_flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : $inst}}]
    if {[llength $off_chain] > 0} {
        lappend faults "[count [llength $off_chain] {scan flop}] on no chain ([names $off_chain 2])"
    }

    # shift enable
    set free_enable [lmap inst $scan_flops {expr {[[$inst findITerm SCE] getNet] ne "NULL" && [source_port [[$inst findITerm SCE] getNet]] eq "scan_en" ? [continue] : $inst}}]
    if {[llength $free_enable] > 0} {
        lappend faults "[count [llength $free_enable] {scan flop}] with SCE not on scan_en ([names $free_enable 2])"
    }

    # clock domain of every flop, from its CLK pin back to the functional clock port
    dict for {index flops} $chain_flops {
        set domains {}
        foreach inst $flops {
            set net [[$inst findITerm CLK] getNet]
            set ports [expr {$net eq "NULL" ? {} : [clock_ports $net]}]
            set functional [lmap port $ports {expr {$port eq "scan_clk" ? [continue] : $port}}]
            if {[llength $functional] != 1 || "scan_clk" ni $ports} {
                lappend faults "[string map {\\ ""} [$inst getName]] is clocked from [expr {[llength $ports] ? [join $ports {, }] : {nothing}}]"
                continue
            }
            dict incr domains [lindex $functional 0]
        }
        if {[dict size $domains] > 1} {
            lappend faults "chain $index spans [join [lmap {clock count} $domains {string cat "$count flops on $clock"}] {, }]"
        }
        dict set chain_domains $index [lindex [dict keys $domains] 0]
    }

    # balance within each domain
    set by_domain {}
    dict for {index clock} $chain_domains {
        dict lappend by_domain $clock [llength [dict get $chain_flops $index]]
    }
    set summary {}
    dict for {clock lengths} $by_domain {
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
        set spread [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean))}]
        lappend summary "$clock [join $lengths /]"
        if {$spread > max(1.0, 0.02 * $mean)} {
            lappend faults [format "%s chains %s lie up to %.1f%% from their mean of %.1f, 2%% allowed" \
                $clock [join $lengths /] [expr {100.0 * $spread / $mean}] $mean]
        }
    }

    if {[llength $faults] == 0} {
        result 1 "scan chains" "[dict size $chain_flops] chains hold all [llength $scan_flops] scan flops, one domain each, SCE on scan_en, lengths within 2% of their domain's mean: [join $summary {, }]"
    } else {
        set shown [join [lrange $faults 0 5] "; "]
        if {[llength $faults] > 6} {
            append shown "; and [expr {[llength $faults] - 6}] more"
        }
        result 0 "scan chains" $shown
    }
}

# the chain list that the shift simulation reads must match the netlist, flop by flop
item "scan chain list" {
    set list_file [env_or SCAN_CHAIN_LIST build/flow/reports/scan_chains.txt]
    if {![file readable $list_file]} {
        result 0 "scan chain list" "$list_file is missing"
    } else {
        set stream [open $list_file]
        set listed {}
        set listed_length {}
        set index ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
                dict set listed $index {}
                dict set listed_length $index $length
            } elseif {$index ne "" && [string trim $line] ne ""} {
                dict lappend listed $index [string trim $line]
            }
        }
        close $stream
        set faults {}
        if {[dict size $listed] != [dict size $chain_flops]} {
            lappend faults "[dict size $listed] chains listed, [dict size $chain_flops] in the netlist"
        }
        dict for {index flops} $chain_flops {
            set traced [lmap inst $flops {$inst getName}]
            if {![dict exists $listed $index]} {
                lappend faults "chain $index not listed"
            } elseif {[dict get $listed $index] ne $traced} {
                lappend faults "chain $index differs ([llength [dict get $listed $index]] listed, [llength $traced] in the netlist)"
            } elseif {[dict get $listed_length $index] != [llength $traced]} {
                lappend faults "chain $index is listed with length [dict get $listed_length $index]"
            }
        }
        if {[llength $faults] == 0} {
            result 1 "scan chain list" "$list_file matches the netlist flop by flop"
        } else {
            result 0 "scan chain list" "$list_file: [join $faults {, }]"
        }
    }
}

# routing layers: the flow sets them in its library settings, which the database does not keep
item "routing layers" {
    set settings [env_or ROUTING_SETTINGS flow/libraries.tcl]
    set faults {}
    if {![file readable $settings]} {
        result 0 "routing layers" "$settings is missing"
    } else {
        set stream [open $settings]
        set text [read $stream]
        close $stream
        set signal {}
        foreach line [split $text \n] {
            if {[regexp {^\s*set_routing_layers\s(.*)$} $line -> arguments]} {
                if {[regexp -- {-signal\s+(\S+)} $arguments -> range]} {
                    lappend signal $range
                }
                if {[regexp -- {-clock\s+(\S+)} $arguments -> range] && $range ne "Metal2-Metal5"} {
                    lappend faults "clock layers $range"
                }
            }
        }
        if {[llength $signal] == 0} {
            lappend faults "no set_routing_layers -signal in $settings"
        } elseif {[lsort -unique $signal] ne "Metal2-Metal5"} {
            lappend faults "signal layers [join $signal {, }] in $settings"
        }

        # ports and any signal wires already in the layout
        set allowed {Metal2 Metal3 Metal4 Metal5}
        set wrong_pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    if {[[$pin_box getTechLayer] getName] ni $allowed} {
                        lappend wrong_pins "[$bterm getName] on [[$pin_box getTechLayer] getName]"
                    }
                }
            }
        }
        if {[llength $wrong_pins] > 0} {
            lappend faults "ports [join [lrange $wrong_pins 0 3] {, }]"
        }
        if {$wire_error ne ""} {
            error $wire_error
        }
        if {[llength $off_layer_nets] > 0} {
            lappend faults "[count [llength $off_layer_nets] {signal net}] outside Metal2 to Metal5 ([join [lrange $off_layer_nets 0 2] {, }])"
        }

        set top_shapes 0
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach shape_box [$swire getWires] {
                    if {![$shape_box isVia] && [[$shape_box getTechLayer] getName] eq "TopMetal2"} {
                        incr top_shapes
                    }
                }
            }
        }
        if {$top_shapes > 0} {
            lappend faults "[count $top_shapes {supply shape}] on TopMetal2, which the chip grid owns"
        }

        if {[llength $faults] == 0} {
            result 1 "routing layers" "signal Metal2-Metal5 in $settings, ports on Metal2 to Metal5, $wired nets routed, none outside, nothing on TopMetal2"
        } else {
            result 0 "routing layers" [join $faults "; "]
        }
    }
}

finish
