read_db $::env(START_ODB)
source eco/modes.tcl
source eco/placement.tcl
constrain_built_tree [all_modes]
set block [ord::get_db_block]
set db [ord::get_db]

# every cell of release 1.0 keeps its place; only the cells added here may move
set start_cells [lmap inst [$block getInsts] {$inst getName}]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# the source of a net behind buffers and inverters, and whether it arrives inverted
proc source_of {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set inverted [expr {$inverted ^ [is_inverter [$driver getInst]]}]
        set net [[input_of [$driver getInst]] getNet]
    }
    list $net $inverted
}

# the first logic gates that a net reaches through buffers and inverters, with the pin and its polarity;
# scan and data pins of flip-flops are left out, since the chains and the synchronizer stay as they are
proc first_gates {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[first_gates [[output_of $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {![[$inst getMaster] isSequential]} {
            lappend found [list $inst [[$iterm getMTerm] getName] $inverted]
        }
    }
    return $found
}

proc new_cell {master name location} {
    global block db report
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts $report "added   $name $master"
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set touched_nets {}
set removed {}

# the seven synchronizers: the last stage, and the reset input at the first stage
foreach stage2 [lsort [lmap inst [$block getInsts] {
        expr {[regexp {^u_reset_sync_(\w+)\.stage2} [$inst getName] -> name] ? $inst : [continue]}}]] {
    regexp {^u_reset_sync_(\w+)\.stage2} [$stage2 getName] -> sync
    set stage1 [$block findInst [string map {stage2 stage1} [$stage2 getName]]]
    set synchronized [[$stage2 findITerm Q] getNet]
    set reset_input [[$stage1 findITerm D] getNet]
    lassign [source_of $reset_input] port_net inverted
    if {$inverted || [llength [$port_net getBTerms]] != 1} {
        error "the reset input of $sync does not come from a port"
    }
    set reset_port [[lindex [$port_net getBTerms] 0] getName]

    # the gates that join the synchronized reset with scan_mode
    foreach gate_pin [first_gates $synchronized 0] {
        lassign $gate_pin gate reset_pin reset_inverted
        set master [[$gate getMaster] getName]
        set mode_pin ""
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [source_of [$iterm getNet]] source mode_inverted
            if {$source eq $scan_mode} {
                set mode_pin [[$iterm getMTerm] getName]
                set mode_net [$iterm getNet]
                break
            }
        }
        if {$mode_pin eq ""} {
            error "$sync reaches [$gate getName] ($master) without scan_mode"
        }
        set location [$gate getLocation]
        set output [[output_of $gate] getNet]
        set name eco_bypass_$sync
        set bypassed [new_net eco_bypassed_$sync]

        # the bypass: scan_mode selects the reset input in place of the synchronizer
        set bypass [new_cell sg13g2_mux2_1 $name $location]
        # where the gate takes scan_mode inverted, the bypass selects on that net with its inputs swapped
        connect $bypass S $mode_net
        if {$mode_inverted} {
            connect $bypass A0 $reset_input
            connect $bypass A1 $synchronized
        } else {
            connect $bypass A0 $synchronized
            connect $bypass A1 $reset_input
        }
        connect $bypass X $bypassed

        # the released gate without its scan_mode term, fed by the bypass
        set replacement ""
        switch -glob "$master $mode_pin $mode_inverted $reset_inverted" {
            "sg13g2_nor2_* A 0 0" -
            "sg13g2_nor2_* B 0 0" {
                set replacement [new_cell sg13g2_inv_1 eco_reset_$sync $location]
                connect $replacement A $bypassed
            }
            "sg13g2_or2_* A 0 0" -
            "sg13g2_or2_* B 0 0" {
            }
            "sg13g2_a21oi_* A2 1 1" {
                set replacement [new_cell sg13g2_nor2b_1 eco_reset_$sync $location]
                connect $replacement A [[$gate findITerm B1] getNet]
                connect $replacement B_N $bypassed
            }
            default {
                error "no bypass rule for [$gate getName] ($master, scan_mode at $mode_pin, inverted $mode_inverted, reset inverted $reset_inverted)"
            }
        }
        puts $report "removed [$gate getName] $master ($sync: reset from $reset_port through $name)"
        lappend touched_nets $bypassed $synchronized $reset_input
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched_nets [$iterm getNet]
            }
        }
        lappend removed [$gate getName]
        odb::dbInst_destroy $gate

        # an OR with scan_mode is the bypass itself, which then drives the released reset net
        if {$replacement eq ""} {
            [$bypass findITerm X] disconnect
            odb::dbNet_destroy $bypassed
            set touched_nets [lsearch -all -inline -not -exact $touched_nets $bypassed]
            connect $bypass X $output
        } else {
            [output_of $replacement] connect $output
        }
    }
}

# repeaters left without loads, such as the scan_mode and stage2 buffers of the removed gates
set swept 1
while {$swept} {
    set swept 0
    foreach net [lsort -unique $touched_nets] {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set inst [$driver getInst]
            set input [[input_of $inst] getNet]
            puts $report "removed [$inst getName] [[$inst getMaster] getName] (no load)"
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
            lappend touched_nets $input
            set swept 1
        }
    }
}

# room for the new cells, whose fill is put back after legalization
set added [lmap inst [$block getInsts] {expr {[$inst getName] in $start_cells ? [continue] : $inst}}]
clear_fill $added $report
close $report

# the incremental router follows every net that changes from here on
global_route -start_incremental
legalize_among_locked $added ECO_FILLER_

# wires of every net whose pins changed are taken out and routed again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$iterm getNet]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [llength $touched_nets]
puts "ECO: [llength $added] cells added, [llength $removed] removed, $rerouted nets rerouted"
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/patch_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.rpt

write_db $::env(RESULTS_DIR)/patch.odb

# timing of the patch as routed, in every mode
extract_for_timing
constrain_built_tree [all_modes]
mode_summary $::env(REPORTS_DIR)/patch_timing.txt
