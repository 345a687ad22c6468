read_db $::env(RESULTS_DIR)/route.odb
source flow/scenes.tcl

# scenes first, since parasitics go to the scenes that exist; the constraints are read again on the
# extracted wires, which move the mean clock arrival that the port budgets count from
constrain_built_tree [back_end_modes]
extract_for_scenes
constrain_built_tree [back_end_modes]

# where the settings ask for it, channel roots whose registers came out late are hung higher in their
# tree (flow/clock_roots.tcl), and the layout is extracted again
if {[info exists ::env(CLOCK_ROOT_ECO_LATE)] && $::env(CLOCK_ROOT_ECO_LATE) ne ""} {
    source flow/clock_roots.tcl
    extract_for_scenes
    constrain_built_tree [back_end_modes]
}
timing_summary $::env(REPORTS_DIR)/eco_before.txt

# last setup, hold and slew misses on the extracted layout: repaired, routed and extracted again
set misses 0
foreach scene [lmap found [get_scenes] {get_name $found}] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        incr misses
    }
}
if {$misses || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    source $::env(ECO_REPAIR_TCL)
    extract_for_scenes
    constrain_built_tree [back_end_modes]
}
timing_summary $::env(REPORTS_DIR)/eco_after.txt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

write_db $::env(RESULTS_DIR)/eco.odb
