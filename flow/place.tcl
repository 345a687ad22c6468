read_db $::env(RESULTS_DIR)/scan_chains.odb
source flow/libraries.tcl
source flow/queries.tcl
read_sdc $::env(SDC_FILE)

# timing-driven placement from the first one, so the chains keep their order
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_initial_place

# scan enable tree
# timing-driven placement buffers scan_en as chains of up to 26 buffers and inverters, whose far
# ends broke the slew limit at sign-off. Those chains are removed and the loads are split by location
# into groups of at most 8 instead, each driven from its centre, level by level up to a buffer at the port.
# The upper levels drive wires of up to a millimetre to their eight loads: buf_4 left the routed
# inputs of the third level at 2.7 ns against the 2.5 ns limit.
source flow/trees.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_buffer_cone [[$block findBTerm scan_en] getNet]
set tree_buffers [build_load_tree [get_nets -of_objects [get_ports scan_en]] scan_en sg13g2_buf_1 sg13g2_buf_8]
# kept at their size: repair sees the nets as constant and sized the upper levels down to buf_1,
# which left 2.65 ns of slew at the routed inputs of the third level
set_dont_touch $tree_buffers

set pin_box [[[$block findBTerm scan_en] getBPins] getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_en]] -buffer_name scan_en_port -net_name scan_en_port \
    -location [list [micron $block [$pin_box xMin]] [micron $block [[$block getCoreArea] yMin]]]

# reset trees, where the settings ask for them
# Timing-driven placement and repair string the reset nets along the die: the worst recovery path of
# release 1.0 ran through 24 cells. Each net that drives reset pins from a synchronizer or from a gate
# that joins two resets gets a tree built by the register groups that it serves instead. Constant nets
# (a tie cell on the reset pins of registers without reset) are left as they are.
if {[info exists ::env(RESET_TREES)] && $::env(RESET_TREES) eq "1"} {
    set roots {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [get_lib_cells [[[$driver getInst] getMaster] getName]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
        dict set roots [$net getName] $net
    }
    set tree 0
    set reset_nets {}
    dict for {name net} $roots {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set constant 1
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set constant 0
            }
        }
        if {$constant} continue
        remove_buffer_cone $net
        if {[llength [$net getITerms]] <= 9} continue
        set buffers [build_load_tree [get_nets $name] reset_tree_$tree sg13g2_buf_8 sg13g2_buf_8]
        lassign [$driver getAvgXY] found x y
        lappend buffers [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name reset_tree_${tree}_trunk -net_name reset_tree_${tree}_trunk]
        # the nets are kept as built too: repair strung up to seven buffers behind one leaf of the tree,
        # across nets that it judged open to crosstalk from their neighbours
        set_dont_touch $buffers
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
        lappend reset_nets {*}[get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
        incr tree
    }

    # The router's repair found leaf nets that switching neighbours could pull 0.68 of the supply
    # ahead of the reset pins, so every tree net is routed at twice the spacing.
    create_ndr -name reset_spacing -spacing *2 -width *1
    foreach net $reset_nets {
        assign_ndr -ndr reset_spacing -net [get_full_name $net]
    }
    puts "place: [llength $reset_nets] reset tree nets at twice the spacing"
}

# scan_mode and the new scan_en nets are held by case analysis in the functional mode, which would
# leave them unrepaired: the analysis is lifted while the nets are repaired
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup with ideal clocks, where the settings hold placement to a margin for what the clock tree and
# the wires will take later
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) ne ""} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}
detailed_placement
global_connect
check_placement

# macros: placed, upright or flipped only, inside the core and apart
set core [$block getCoreArea]
set macros [dict values [sram_roles $block]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [plain_name $other]"
        }
    }
}

# supplies: every cell on VDD and VSS, every net on the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} > $::env(REPORTS_DIR)/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.rpt
report_wns
report_tns
report_design_area

# per path group: worst and total negative slack, and the worst paths with their depth in cells
set summary [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $summary [format "%-14s %9s %10s %8s %8s" group wns_ns tns_ns failing ends]
set worst {}
foreach group [list clk_smp clk_mod clk_ring asynchronous "path delay"] {
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set tns 0.0
    set failing 0
    foreach end $ends {
        if {[$end slack] < 0} {
            set tns [expr {$tns + [$end slack]}]
            incr failing
        }
    }
    set wns [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
    puts $summary [format "%-14s %9.3f %10.3f %8d %8d" $group [expr {$wns * 1e9}] [expr {$tns * 1e9}] $failing [llength $ends]]
    foreach end [lrange $ends 0 4] {
        lappend worst [list $group $end]
    }
}
puts $summary ""
puts $summary [format "%-14s %9s %6s  %s" group slack_ns depth "start -> end"]
foreach entry $worst {
    lassign $entry group end
    set pins [[$end path] pins]
    while {[llength $pins] > 1 && [llength [get_property [lindex $pins end] clocks]]} {
        set pins [lrange $pins 0 end-1]
    }
    set depth [expr {([llength $pins] - 2) / 2}]
    puts $summary [format "%-14s %9.3f %6d  %s -> %s" $group [expr {[$end slack] * 1e9}] $depth \
        [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
set holds [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts $summary ""
puts $summary "hold: [llength $holds] ends below zero before the clock tree"
close $summary

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v

# the netlist for the equivalence check leaves out the scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        $net rename [string map {[ _ ] _} [$net getName]]
    }
}
write_verilog $::env(RESULTS_DIR)/placed_functional.v
