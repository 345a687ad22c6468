read_db $::env(RESULTS_DIR)/place_initial.odb
source flow/libraries.tcl
source flow/queries.tcl
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# scan flops by the functional clock that reaches them
set domains {}
set total 0
foreach clock {clk_smp clk_mod clk_ring} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend flops $inst
        }
    }
    dict set domains $clock $flops
    incr total [llength $flops]
}
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        incr all_flops
    }
}
if {$total != $all_flops} {
    error "[expr {$all_flops - $total}] scan flops have no single functional clock"
}

# chains per domain: each added chain goes where the chains are longest
set chains {}
dict for {clock flops} $domains {
    dict set chains $clock 1
}
for {set i [dict size $chains]} {$i < $chain_count} {incr i} {
    set longest ""
    dict for {clock flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chains $clock]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains $longest
}

# a flop whose output feeds only the D pin of the next one (a synchronizer or shift stage)
# keeps that flop right behind it in the chain, so no chain ends on or leaves from its first stage
proc follower {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]] > 0} { return "" }
    set loads {}
    foreach iterm [$q getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$next getMaster] getName] ne "sg13g2_sdfrbpq_1" || $next eq $inst} { return "" }
    return $next
}

# order by location: rows of bands from south to north, each band walked in turn from west and from east
set band [expr {40 * [$block getDbUnitsPerMicron]}]
proc walk_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

# a chain: scan_in gated by scan_mode, the flops in order, scan_out gated by scan_mode
set and_master [$db findMaster sg13g2_and2_1]
set scan_mode [[$block findBTerm scan_mode] getNet]
proc mode_gate {name port} {
    global block and_master scan_mode
    set gate [odb::dbInst_create $block $and_master $name]
    [$gate findITerm B] connect $scan_mode
    set box [$port getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    return $gate
}

proc stitch {index flops} {
    global block
    set port [$block findBTerm scan_in\[$index\]]
    set gate [mode_gate scan_in_gate_$index $port]
    [$gate findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block scan_in_gated_$index]
    [$gate findITerm X] connect $net
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm Q] connect $net
        }
    }

    # the netlist ties scan_out low until now, and buffer removal may have joined that net to other constants
    set port [$block findBTerm scan_out\[$index\]]
    set tie [$port getNet]
    $port disconnect
    set drivers [$tie getITerms]
    if {[llength [$tie getBTerms]] == 0 && [llength $drivers] <= 1} {
        foreach iterm $drivers {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
    } elseif {[$tie getName] eq [$port getName]} {
        $tie rename scan_out_${index}_tie
    }
    set gate [mode_gate scan_out_gate_$index $port]
    [$gate findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm X] connect $net
    $port connect $net
}

set index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock flops} $domains {
    set units {}
    set followed {}
    set next_of {}
    set in_domain {}
    foreach inst $flops {
        dict set in_domain $inst 1
    }
    foreach inst $flops {
        set next [follower $inst]
        if {$next ne "" && [dict exists $in_domain $next] && ![dict exists $followed $next]} {
            dict set next_of $inst $next
            dict set followed $next 1
        }
    }
    # a run of followers starts at a flop that follows nothing, a loop of them anywhere
    set starts {}
    foreach inst $flops {
        if {![dict exists $followed $inst]} {
            lappend starts $inst
        }
    }
    set taken {}
    foreach inst [concat $starts $flops] {
        if {[dict exists $taken $inst]} continue
        set unit {}
        while {$inst ne "" && ![dict exists $taken $inst]} {
            lappend unit $inst
            dict set taken $inst 1
            set inst [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
        }
        lappend units [list {*}[walk_key [lindex $unit 0]] $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]

    # equal lengths, cut only between units
    set members {}
    set boundaries {}
    foreach unit $units {
        lappend members {*}[lindex $unit 2]
        lappend boundaries [llength $members]
    }
    set count [dict get $chains $clock]
    set start 0
    for {set part 1} {$part <= $count} {incr part} {
        set stop [llength $members]
        if {$part < $count} {
            set goal [expr {round($part * double([llength $members]) / $count)}]
            foreach boundary $boundaries {
                if {$boundary >= $goal} {
                    set stop $boundary
                    break
                }
            }
        }
        set chain [lrange $members $start [expr {$stop - 1}]]
        stitch $index $chain
        puts $report "chain $index $clock [llength $chain]"
        foreach flop $chain {
            puts $report "  [$flop getName]"
        }
        puts "scan_chains: chain $index on $clock, [llength $chain] flops"
        incr index
        set start $stop
    }
}
close $report
if {$index != $chain_count} {
    error "$index chains stitched, $chain_count scan ports"
}

write_db $::env(RESULTS_DIR)/scan_chains.odb
