# slow and fast views, func and shift modes: one scene for each pair
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(EXTRACTION_RULES)
set_routing_layers -signal Metal2-Metal5
set_thread_count $::env(NUM_CORES)

proc define_mode {mode sdc} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    read_sdc $sdc
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
# whenever the tree or its wires change
proc constrain_built_tree {modes} {
    set ::clock_tree_built 1
    foreach {mode sdc} $modes {
        if {$mode in [lmap known [get_modes] {get_name $known}]} {
            set_mode $mode
            read_sdc $sdc
        } else {
            define_mode $mode $sdc
        }
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# Nets held constant by case analysis (behind scan_mode and scan_en, and the resets in shift) get no
# slew in the timer, so repair passes over them, while sign-off holds every net to the slew limit: an
# inverter behind scan_mode was sized down to inv_1 and left SRAM enables at 0.98 ns against 0.60.
# The electrical repair therefore runs with the case analysis lifted, and the constraints are read
# again after it.
proc repair_design_unheld {args} {
    foreach {mode ports} {func {scan_mode scan_en} shift {scan_mode scan_en rst_smp_n rst_mod_n rst_ring_n}} {
        set_mode $mode
        unset_case_analysis [get_ports $ports]
    }
    set_mode func
    repair_design {*}$args
    constrain_built_tree [both_modes]
}

proc both_modes {} {
    list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)
}

# worst and total slack of every scene, setup and hold, in ns
proc timing_summary {file} {
    set out [open $file w]
    puts $out [format "%-11s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts $out [format "%-11s %9.3f %10.3f %9.3f %10.3f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $out
    puts [read [set in [open $file]]][close $in]
}
