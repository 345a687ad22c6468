# run as: openroad -exit scripts/schedule_paths.tcl, with RESULTS_DIR and PATHS (the report), and for a
# routed layout DEF and SPEF (parasitics of the slow corner)
# worst setup slack of the paths out of and into each SRAM port at the slow corner, and the advance
# that gives both the same slack: on the placed layout with ideal clocks, or on a routed one with its
# clock trees, where the balance is the change from the advance that the trees give
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lib $::env(ADDITIONAL_LEFS) {
    read_lef $lib
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
read_def [expr {$routed ? $::env(DEF) : "$::env(RESULTS_DIR)/placed.def"}]
if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal Metal2-Metal5
    estimate_parasitics -placement
}
source flow/schedule.tcl

proc worst_slack {direction pins} {
    if {![llength $pins]} {
        return ""
    }
    set ends [find_timing_paths -$direction $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

set clock_period [dict create]
foreach clock [all_clocks] {
    dict set clock_period [get_name $clock] [get_property $clock period]
}

set out [open $::env(PATHS) w]
puts $out [format "%-9s %-50s %9s %9s %9s" clock pin out_ns in_ns balanced]
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
foreach pin [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set port [string index [get_name $pin] 0]
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output && name =~ ${port}_*"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ ${port}_* && name != ${port}_CLK"]
    set launch [worst_slack from $outputs]
    set capture [worst_slack to $inputs]
    set balanced -
    if {$launch ne "" && $capture ne ""} {
        set balanced [format %.3f [expr {($capture - $launch) / 2.0}]]
    }
    puts $out [format "%-9s %-50s %9s %9s %9s" $clock [get_full_name $pin] \
        [expr {$launch eq "" ? "-" : [format %.3f $launch]}] [expr {$capture eq "" ? "-" : [format %.3f $capture]}] $balanced]
}
puts $out ""
puts $out [expr {$routed ? "layout $::env(DEF), parasitics $::env(SPEF), propagated clocks" : "placed layout, estimated parasitics, ideal clocks"}]
puts $out "out: worst setup slack from the port's outputs, in: to its inputs, at the slow corner"
puts $out "balanced: the advance of the clock pin that leaves both with the same slack"
close $out
puts [read [set in [open $::env(PATHS)]]][close $in]
