read_db $::env(RESULTS_DIR)/patch.odb
source eco/modes.tcl
source eco/placement.tcl
set block [ord::get_db_block]

constrain_built_tree [all_modes]
extract_for_timing
constrain_built_tree [all_modes]
mode_summary $::env(REPORTS_DIR)/eco_before_repair.txt

set misses 0
foreach scene [lmap found [get_scenes] {get_name $found}] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
        incr misses
    }
}
puts "ECO: $misses scenes miss"

# Repair may only add buffers: every cell of the released layout and of the patch is held, so nothing
# is resized, moved or removed, and the new buffers alone are legalized between locked cells.
set held [lmap inst [$block getInsts] {$inst getName}]
set_dont_touch [get_cells $held]
global_route -start_incremental

# The scan_en tree was never timed in release 1.0, since both of its modes hold scan_en, and capture
# is the first mode to hold it to the capacitance limit. Sign-off's slow corner takes 1.12 times the
# extracted capacitance, so the repair keeps that margin.
set_mode capture
repair_design -cap_margin $::env(ECO_CAP_MARGIN)
set_mode func
if {$misses} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
}
unset_dont_touch [get_cells $held]

set buffers [lmap inst [$block getInsts] {expr {[$inst getName] in $held ? [continue] : $inst}}]
puts "ECO: [llength $buffers] buffers added by repair"
set report [open $::env(REPORTS_DIR)/eco_repair.txt w]
foreach buffer $buffers {
    puts $report "added   [$buffer getName] [[$buffer getMaster] getName]"
}
close $report

if {[llength $buffers]} {
    clear_fill $buffers ""
    legalize_among_locked $buffers ECO_REPAIR_FILLER_
}
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1

extract_for_timing
constrain_built_tree [all_modes]
mode_summary $::env(REPORTS_DIR)/eco_timing.txt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

# the DEF goes out ahead of a new extraction, as in the released final stage
global_connect
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt
report_design_area
