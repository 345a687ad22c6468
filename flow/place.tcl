read_db $::env(RESULTS_DIR)/scan_chains.odb
source flow/libraries.tcl
source flow/queries.tcl
read_sdc $::env(SDC_FILE)

# timing-driven placement from the first one, so the chains keep their order
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_initial_place

# scan enable tree
# timing-driven placement buffers scan_en as chains of up to 26 buffers and inverters, whose far
# ends broke the slew limit at sign-off. The loads are split by location into groups of at most 8
# instead, each driven from its centre, level by level up to a buffer at the port.
proc split_loads {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set first [expr {$groups / 2}]
    set cut [expr {round(double([llength $loads]) * $first / $groups)}]
    concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $first] \
        [split_loads [lrange $loads $cut end] [expr {$groups - $first}]]
}

proc pin_load {pin} {
    global dbu
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8

# timing-driven placement has buffered scan_en with buffers and inverter pairs: every load goes
# back onto the port net, and that cone is removed
set port_net [[$block findBTerm scan_en] getNet]
set cone {}
set sinks {}
set nets [list $port_net 0]
while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_lib_cells [[$inst getMaster] getName]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend cone $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]
                }
            }
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
}
foreach inst $cone {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# the upper levels drive wires of up to a millimetre to their eight loads: buf_4 left the routed
# inputs of the third level at 2.7 ns against the 2.5 ns limit
set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]] {pin_load $pin}]
set level 0
set tree_buffers {}
while {[llength $loads] > $fanout} {
    incr level
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach group [split_loads $loads $groups] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set name scan_en_${level}_$index
        set buffer [insert_buffer -buffer_cell [expr {$level == 1 ? "sg13g2_buf_1" : "sg13g2_buf_8"}] -load_pins [lmap load $group {lindex $load 0}] \
            -location [list $x $y] -buffer_name $name -net_name $name]
        lappend next [pin_load [get_pins -of_objects $buffer -filter "direction == input"]]
        lappend tree_buffers $buffer
        incr index
    }
    puts "place: scan_en level $level, $groups buffers"
    set loads $next
}
# kept at their size: repair sees the nets as constant and sized the upper levels down to buf_1,
# which left 2.65 ns of slew at the routed inputs of the third level
set_dont_touch $tree_buffers

set pin_box [[[$block findBTerm scan_en] getBPins] getBBox]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_en]] -buffer_name scan_en_port -net_name scan_en_port \
    -location [list [micron $block [$pin_box xMin]] [micron $block [[$block getCoreArea] yMin]]]

# scan_mode and the new scan_en nets are held by case analysis in the functional mode, which would
# leave them unrepaired: the analysis is lifted while the nets are repaired
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
