lassign $argv netlist stages
set sources [lrange $argv 2 end]

set_thread_count $::env(NUM_CORES)

# libraries in the order of LIB_FILES, which puts the macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# every register is mapped to sg13g2_dfrbpq_1, which the layout swaps for its scan twin
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers keep their names and polarity, and the instantiated clock gates stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs {rst_smp_n rst_mod_n rst_ring_n}

read_rtl -top $::env(DESIGN_NAME) {*}$sources
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
