read_db $::env(RESULTS_DIR)/placed.odb
source flow/scenes.tcl
source flow/schedule.tcl
define_mode func $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every port, kept through the repairs, since sign-off wants one between each port and
# its logic; scan_clk is no clock in this mode and gets one too, which is replaced below
keep_port_buffers
buffer_ports -inputs -outputs

# scan_out is constant in this mode, so buffer_ports leaves it out
foreach port [get_ports scan_out*] {
    set box [[[$block findBTerm [get_name $port]] getBPins] getBBox]
    set name [string map {[ _ ] ""} [get_name $port]]_port
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] -buffer_name $name -net_name $name \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# clock muxes and the buffers ahead of them on scan_clk
set muxes {}
set scan_buffers {}
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
            lappend scan_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            lappend muxes $inst
        }
    }
}
if {[llength $muxes] != 3} {
    error "scan_clk reaches [llength $muxes] cells, not the three clock muxes"
}
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}

# the muxes stand side by side in the south strip at the scan_clk pin, beside the clk_smp and
# clk_ring pins, so that scan_clk reaches all three trees at the same time in scan shift
set pin_box [[[$block findBTerm scan_clk] getBPins] getBBox]
set core [$block getCoreArea]
set x [$pin_box xMin]
foreach inst $muxes {
    $inst setLocation $x [expr {[$core yMin] + round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr x [expr {round(4.8 * $dbu)}]
}

# one buffer at the scan_clk pin drives the three muxes
set scan_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_clk]] \
    -buffer_name scan_clk_port -net_name scan_clk_port \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]]
detailed_placement

# the tree builder moves and resizes the gate at the root of each tree toward its registers, which
# left scan_clk with 2.8 mm of wire to muxes far apart (0.9 ns at the slow corner), so the muxes and
# the scan_clk buffer are fixed and kept as they are
foreach inst [concat $muxes [list [$block findInst [get_full_name $scan_buffer]]]] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [concat [lmap inst $muxes {get_cells [$inst getName]}] [list $scan_buffer]]

# SRAM clock pins ahead of their registers by the schedule's slow targets: the tree builds the wished
# latency and removes it. Only SRAM pins can be built ahead of L.
foreach row [schedule_rows] {
    lassign $row clock group pin slow
    if {$group ne "sram" && $slow != 0.0} {
        error "$::env(SCHEDULE_TABLE): the tree builds no offset for the group $group"
    }
}
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] \
    -filter "name == A_CLK || name == B_CLK"]
set advances [dict create]
foreach pin $sram_clocks {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend advances [schedule_offset $clock sram [get_full_name $pin] slow] $pin
}
dict for {offset pins} $advances {
    set_clock_latency $offset $pins
}

# Channels between two SRAMs of a column that stands on the core's edge are open at one end only, so
# a clock wire between a channel and any place beyond its SRAMs is routed round them, while the tree
# builder balances the straight distance. In the derivative a gated branch stepped from its gate in the
# table 1 channel to a node in the table 2 channel and back (2.7 mm of wire for 0.75 mm between its
# pins), and its registers came out up to 0.4 ns after the others at sign-off. Where the settings ask
# for it, the registers of each clock net inside such a channel hang from a buffer of their own at the
# channel's open end, and each SRAM clock pin on the channel's edge from one of its own, so that the
# tree reaches the channel there and builds the rest inside it.
proc edge_channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set channels {}
    dict for {span rows} $columns {
        lassign $span x_min x_max
        if {$x_max >= [$core xMax] - $dbu} {
            set mouth $x_min
            set side -1
        } elseif {$x_min <= [$core xMin] + $dbu} {
            set mouth $x_max
            set side 1
        } else {
            continue
        }
        set rows [lsort -integer -index 0 $rows]
        foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
            if {[lindex $upper 0] - [lindex $lower 1] < $::env(CHANNEL_CLOCK_MIN_WIDTH) * $dbu} continue
            lappend channels [list $x_min [lindex $lower 1] $x_max [lindex $upper 0] $mouth $side]
        }
    }
    return $channels
}

# the first channel that holds a point, its edges widened by reach (database units), or nothing
proc channel_at {channels x y {reach 0}} {
    foreach channel $channels {
        lassign $channel x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min - $reach && $y <= $y_max + $reach} {
            return $channel
        }
    }
    return ""
}

# Where the settings ask for it, each clock gate stands at the centre of the registers that it
# clocks before the tree is built, so that the gated branch starts among its loads; placement puts a
# gate between its enable logic and its loads, and the gated clock is the net that toggles more
if {[info exists ::env(GATES_AT_SINKS)] && $::env(GATES_AT_SINKS) eq "1"} {
    set centred 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        incr centred
    }
    detailed_placement
    puts "cts: $centred clock gates placed at the centre of their registers"
}

if {[info exists ::env(CHANNEL_CLOCK_ROOTS)] && $::env(CHANNEL_CLOCK_ROOTS) eq "1"} {
    set channels [edge_channels]

    # a clock gate inside a channel moves to its open end, since its branch leaves the channel there,
    # and every clock gate keeps its place while the tree is built: the tree builder moved generator
    # 1's gate from beside the SRAM column into the table 1 channel, with most of its registers beyond
    # the SRAMs, and generator 0's branch went into its channel to the SRAM pin and out again
    set fixed {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        lappend fixed $inst
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set channel [channel_at $channels $x $y]

        # Where the settings ask for it, a gate that clocks an SRAM inside a channel moves to that
        # channel's open end too. Left in the south strip, generator 1's gate fed its SRAM pin from a
        # node at the open end first, and the rest of its branch came back south 450 um from there and
        # up again to its registers in the channel, 0.21 ns after their target.
        if {$channel eq "" && [info exists ::env(SRAM_GATES_AT_CHANNELS)] && $::env(SRAM_GATES_AT_CHANNELS) eq "1"} {
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
                set channel [channel_at $channels $pin_x $pin_y [expr {2 * $dbu}]]
                if {$channel ne ""} break
            }
        }
        if {$channel eq ""} continue
        lassign $channel x_min y_min x_max y_max mouth side
        $inst setLocation [expr {round($mouth + $side * $::env(CHANNEL_CLOCK_OFFSET) * $dbu)}] [expr {($y_min + $y_max) / 2}]
        puts [format "cts: clock gate %s moved from (%.0f, %.0f) to the open end of its channel" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # SRAM clock pins stand on a channel's edge and get a buffer each, since their branches are aimed
    # one by one later
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set sram [expr {[get_property $cell ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
        set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set channel [channel_at $channels $x $y [expr {$sram ? 2 * $dbu : 0}]]
        if {$channel eq ""} continue
        set key [list [[$iterm getNet] getName] $channel]
        if {$sram} {
            lappend key [get_full_name $pin]
        }
        dict lappend groups $key $pin
    }
    set roots {}
    dict for {key pins} $groups {
        lassign $key net channel sram_pin
        lassign $channel x_min y_min x_max y_max mouth side
        if {[llength $pins] < 2 && $sram_pin eq ""} continue
        set x [expr {double($mouth) / $dbu + $side * $::env(CHANNEL_CLOCK_OFFSET)}]
        set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
        set cell [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name channel_clock -net_name channel_clock]
        lappend roots $cell
        puts [format "cts: %d clock pins of %s in the channel at y %.0f to %.0f um hang from %s at (%.0f, %.0f)" \
            [llength $pins] $net [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}] [get_full_name $cell] $x $y]
    }

    # Where the settings ask for it, the SRAM clock pins outside the channels get a buffer each at the
    # pin as well, so that the tree is built with the stage that the branch aiming needs. The delay
    # line's two pins got theirs only on the global routes, a stage that the tree had not allowed for,
    # and came out 0.136 ns after their target.
    if {[info exists ::env(SRAM_PIN_ROOTS)] && $::env(SRAM_PIN_ROOTS) eq "1"} {
        set rooted [lmap cell $roots {get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]}]
        foreach pin $sram_clocks {
            if {[get_full_name [get_nets -of_objects $pin]] in $rooted} continue
            set cell [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [pin_location $pin] \
                -buffer_name sram_clock -net_name sram_clock]
            lappend roots $cell
            puts "cts: [get_full_name $pin] hangs from [get_full_name $cell] at its pin"
        }
    }
    detailed_placement

    # the tree builder moves a root that it is given toward its registers, back into the channel, so
    # roots and gates are fixed and the roots kept as they are while the tree is built
    foreach cell $roots {
        lappend fixed [$block findInst [get_full_name $cell]]
    }
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
    if {[llength $roots]} {
        set_dont_touch $roots
    }
}

estimate_parasitics -placement
set tree_cells [expr {[info exists ::env(CTS_CELLS)] ? $::env(CTS_CELLS) : ""}]
build_clock_trees $::env(CTS_CLUSTER_SIZE) $::env(CTS_MAX_SKEW) $tree_cells
if {[info exists roots]} {
    # once the tree stands, roots and gates are placed cells again, which later steps may size and
    # legalize like the rest of the tree (a fixed root that the SRAM branch step resized overlapped
    # its neighbours)
    if {[llength $roots]} {
        unset_dont_touch $roots
    }
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    set root_names [lmap cell $roots {get_full_name $cell}]
    foreach cell $roots {
        set inst [$block findInst [get_full_name $cell]]
        lassign [$inst getLocation] x y
        puts [format "cts: %s %s at (%.0f, %.0f) after the tree" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# The tree builder can leave a leaf buffer far from the registers it clocks: one stood 500 um from
# its only register, and the routed net (0.31 pF) gave 420 ps of clock slew at the typical corner
# against 150. Leaf drivers are moved to the middle of their sinks when any sink is farther than
# LEAF_REACH.
set moved {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] != [llength [$net getITerms]] - 1} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    # a channel's root stays at the channel's open end, where the tree was built to reach it; moved to
    # its SRAM pin, a root lengthened the wire of the gated branch's shared inverter by 0.4 mm
    if {[info exists roots] && [lsearch -exact $root_names [$inst getName]] >= 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
        incr sum_x $x
        incr sum_y $y
    }
    if {$far > $::env(LEAF_REACH) * $dbu} {
        $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        lappend moved [$inst getName]
    }
}
puts "cts: [llength $moved] leaf drivers moved to their sinks: [join $moved {, }]"
detailed_placement

# A register on the far side of an SRAM from its leaf driver is wired round the macro: two delay line
# registers 150 um below their leaf, across the delay line SRAM, came out at 201 ps of clock slew at the
# typical corner against 150. Where the settings ask for it, such a register moves to the nearest leaf
# of the same branch (same gate or mux, same polarity) on its own side that has room. Only leaves that
# clock flip-flops alone take part, since the leaves of gates and SRAMs sit at other latencies.
proc across_macro {boxes ax ay bx by} {
    foreach box $boxes {
        if {[$box yMin] >= min($ay, $by) && [$box yMax] <= max($ay, $by) && [$box xMax] > min($ax, $bx) && [$box xMin] < max($ax, $bx)} {
            return 1
        }
        if {[$box xMin] >= min($ax, $bx) && [$box xMax] <= max($ax, $bx) && [$box yMax] > min($ay, $by) && [$box yMin] < max($ay, $by)} {
            return 1
        }
    }
    return 0
}

proc branch_of {net} {
    set inverters 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return [list [$inst getName] [expr {$inverters % 2}]]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inverters
        }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return [list [$net getName] [expr {$inverters % 2}]]
}

if {[info exists ::env(LEAF_ACROSS_MACROS)] && $::env(LEAF_ACROSS_MACROS) eq "1"} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength [lmap iterm $sinks {expr {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]]} continue
        dict set leaves [$net getName] [list $net [lrange [$driver getAvgXY] 1 2] [branch_of $net] [llength $sinks]]
    }
    set rewired {}
    set stranded {}
    dict for {name leaf} $leaves {
        lassign $leaf net location branch
        lassign $location driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            if {![across_macro $boxes $driver_x $driver_y $x $y]} continue
            set best ""
            set best_distance 0
            dict for {other candidate} $leaves {
                lassign $candidate other_net other_location other_branch count
                lassign $other_location other_x other_y
                if {$other eq $name || $other_branch ne $branch || $count >= $::env(CTS_CLUSTER_SIZE)} continue
                if {[across_macro $boxes $other_x $other_y $x $y]} continue
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                dict lappend stranded $name $iterm
                continue
            }
            set target [lindex [dict get $leaves $best] 0]
            $iterm disconnect
            $iterm connect $target
            set entry [dict get $leaves $best]
            lset entry 3 [expr {[lindex $entry 3] + 1}]
            dict set leaves $best $entry
            lappend rewired "[[$iterm getInst] getName] from $name to $best"
        }
    }

    # registers with no leaf on their side get a copy of their leaf driver beside them, on the same
    # input net, where that net has room for another load
    dict for {name iterms} $stranded {
        set driver [[lindex [dict get $leaves $name] 0] getFirstOutput]
        set inst [$driver getInst]
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set parent [$input getNet]
        if {[llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
            puts "cts: [llength $iterms] registers lie across a macro from [$inst getName], whose input net has no room"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            incr sum_x $x
            incr sum_y $y
        }
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_side]
        set net [odb::dbNet_create $block ${name}_side]
        $net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect $parent
        [$copy findITerm [[$driver getMTerm] getName]] connect $net
        foreach iterm [$copy getITerms] {
            if {[$iterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
            if {[$iterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
        }
        $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $copy setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lappend rewired "[[$iterm getInst] getName] from $name to [$net getName]"
        }
    }
    puts "cts: [llength $rewired] registers moved to a leaf on their side of a macro"
    foreach line $rewired {
        puts "cts:   $line"
    }
}
estimate_parasitics -placement

# The tree builder balances on placement estimates, which undercount most the delay of a long wire
# behind a weak driver: on release 1.3's layout with the mended ring node a 2x tree buffer on a net of
# 367 um came out 0.27 ns slower after routing, which left a read-data register 0.169 ns late. Where
# the settings give CLOCK_WEAK_NET_LENGTH, a tree buffer or inverter of size 1 or 2 that drives
# another one over a longer net (its pins' box, in um) is made size 4.
if {[info exists ::env(CLOCK_WEAK_NET_LENGTH)] && $::env(CLOCK_WEAK_NET_LENGTH) ne ""} {
    set strengthened {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clkbuf_} $name] || [$inst isFixed]} continue
        if {![regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                set drives_tree 1
            }
        }
        if {$drives_tree && $length > $::env(CLOCK_WEAK_NET_LENGTH)} {
            replace_cell [get_cells $name] sg13g2_${kind}_4
            lappend strengthened [format "%s (%.0f um)" $name $length]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "cts: [llength $strengthened] tree cells on long nets made size 4: [join $strengthened {, }]"
}

# Where the settings give a clock slew limit, each tree buffer and inverter takes the smallest size of
# its kind that keeps the slew at all its loads within the limit at the slow corner, leaves first, as
# the tree builder sizes for sharper edges than the registers need. Channel and SRAM roots keep
# their size, since the branch aim on the global routes sizes them.
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set depth {}
    set nets {}
    foreach inst $muxes {
        lappend nets [list [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] 0]
    }
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]} continue
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                dict set depth [$inst getName] [expr {$level + 1}]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    # a smaller leaf may make its registers later by at most CLOCK_SLEW_DELAY, so that the tree stays
    # balanced within the schedule's tolerance
    set added_delay [expr {[info exists ::env(CLOCK_SLEW_DELAY)] ? $::env(CLOCK_SLEW_DELAY) : 1.0e6}]
    set resized 0
    foreach name [lsort -command {apply {{a b} {expr {[dict get $::depth $b] - [dict get $::depth $a]}}}} [dict keys $depth]] {
        if {[regexp {^(channel_clock|sram_clock)} $name]} continue
        set inst [$block findInst $name]
        if {[$inst isFixed]} continue
        regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] all kind size
        set cell [get_cells $name]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
            -filter "direction == input"]
        if {[info exists ::env(CLOCK_SLEW_LEAVES)] && $::env(CLOCK_SLEW_LEAVES) eq "1" &&
            [llength [lmap pin $loads {expr {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]]} {
            continue
        }
        set kept [[$inst getMaster] getName]
        set base [pin_latency [lindex $loads 0]]
        foreach smaller {8 4 2} {
            if {$smaller >= $size} continue
            replace_cell $cell sg13g2_${kind}_$smaller
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $::env(CLOCK_SLEW_LIMIT) || [pin_latency [lindex $loads 0]] - $base > $added_delay} {
                replace_cell $cell $kept
                break
            }
            set kept sg13g2_${kind}_$smaller
        }
        if {$kept ne "sg13g2_${kind}_$size"} {
            incr resized
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $resized of [dict size $depth] tree cells made smaller, clock slew at most $::env(CLOCK_SLEW_LIMIT) ns, each at most $added_delay ns later"
}

# common insertion delay: the shorter trees get buffers right behind their mux, since scan_clk
# drives all three trees in scan shift and crossing paths are hold-checked there
set trees {}
foreach inst $muxes {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set clock [get_name [lindex [get_property $output clocks] 0]]
    dict set trees $clock $inst
}
proc tree_latency {clock mux} {
    set output [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]
    set free [dict get [schedule_groups $clock] free]
    expr {[lindex [latency_spread $free func_slow] 1] - [pin_latency $output func_slow]}
}
set longest 0.0
dict for {clock mux} $trees {
    dict set tree_delay $clock [tree_latency $clock $mux]
    set longest [expr {max($longest, [dict get $tree_delay $clock])}]
}
set balance_cells {}
dict for {clock mux} $trees {
    set count 0
    set step 0.0
    while {$longest - [tree_latency $clock $mux] > $step / 2 && $count < 20} {
        set before [tree_latency $clock $mux]
        set output [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]
        set location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
        incr count
        # the mux is kept as it is, so the buffer goes in ahead of its loads
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set cell [insert_buffer -buffer_cell $::env(TREE_BALANCE_CELL) -load_pins $loads \
            -location $location -buffer_name ${clock}_balance_$count -net_name ${clock}_balance_$count]
        lappend balance_cells $cell
        estimate_parasitics -placement
        set step [expr {[tree_latency $clock $mux] - $before}]
    }
    puts [format "cts: %s tree %.3f ns from its mux, %d balance buffers, %.3f ns short of the longest" \
        $clock [dict get $tree_delay $clock] $count [expr {$longest - [tree_latency $clock $mux]}]]
}
if {[llength $balance_cells]} {
    set_dont_touch $balance_cells
}
detailed_placement

# repair in both modes at both corners, on the built tree
constrain_built_tree [back_end_modes]
estimate_parasitics -placement
repair_design_unheld
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
write_db $::env(RESULTS_DIR)/cts_setup.odb
write_def $::env(RESULTS_DIR)/cts_setup.def
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# the schedule as built, at both corners
set table [open $::env(REPORTS_DIR)/cts_schedule.txt w]
puts $table [format "%-9s %-10s %-5s %6s %8s %8s %8s" clock group scene pins mean_ns min_ns max_ns]
foreach clock {clk_smp clk_mod clk_ring} {
    set groups [schedule_groups $clock]
    foreach scene {func_slow func_fast} {
        foreach group {free read_data sram} {
            lassign [latency_spread [dict get $groups $group] $scene] count mean least most
            puts $table [format "%-9s %-10s %-5s %6d %8.3f %8.3f %8.3f" $clock $group [string range $scene 5 end] $count $mean $least $most]
        }
    }
}
close $table
puts [read [set in [open $::env(REPORTS_DIR)/cts_schedule.txt]]][close $in]

timing_summary $::env(REPORTS_DIR)/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/cts_paths.rpt
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
