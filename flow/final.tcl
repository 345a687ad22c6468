read_db $::env(RESULTS_DIR)/eco.odb
source flow/scenes.tcl
global_connect

# the DEF goes out ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

constrain_built_tree [back_end_modes]
extract_for_scenes
constrain_built_tree [back_end_modes]
timing_summary $::env(REPORTS_DIR)/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt
report_design_area
