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

# parasitics per corner, where the settings ask for them
# The platform's RC script leaves the cut layers at a tenth of the LEF's resistance, and the flow's
# single extraction served both corners, while sign-off extracts with the LEF's cuts and scales the
# capacitance by corner. The first pass read 0.21 ns optimistic at slow setup for both reasons.
proc corner_rc {} {
    expr {[info exists ::env(CORNER_RC)] && $::env(CORNER_RC) eq "1"}
}

# cut resistance for extraction and estimates
# Only the routed stages take it: with it in the placement estimates the tree builder saw 0.7 ns more
# latency in clk_smp, and the routed trees came out 0.5 ns longer than with the platform's values.
proc set_cut_resistance {} {
    foreach {layer ohms} $::env(CUT_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        if {$layer ne "Cont"} {
            set_estimate_via_resistance $layer [expr {$ohms / 1000.0}]
        }
    }
}

proc scenes_of_corner {corner} {
    lsearch -all -inline [lmap scene [get_scenes] {get_name $scene}] *_$corner
}

# a copy of a SPEF file whose capacitance unit is scaled
proc write_scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
}

# estimates of the whole layout, scaled for the scenes of each corner like the extraction
# Repairs estimate the nets that they change again at nominal capacitance, so the scaling holds for
# reports and not through a repair.
proc estimate_for_scenes {kind} {
    if {![corner_rc]} {
        estimate_parasitics $kind
        return
    }
    set base $::env(RESULTS_DIR)/estimated
    estimate_parasitics $kind -spef_file $base.spef
    foreach {corner scale} $::env(CORNER_CAPACITANCE) {
        foreach scene [scenes_of_corner $corner] {
            write_scaled_spef ${base}_$scene.spef ${base}_${scene}_scaled.spef $scale
            read_spef -corner $scene ${base}_${scene}_scaled.spef
        }
    }
}

# the routed layout extracted once, then scaled and read for the scenes of each corner
proc extract_for_scenes {} {
    if {![corner_rc]} {
        extract_for_timing
        return
    }
    set_cut_resistance
    extract_for_timing
    set nominal $::env(RESULTS_DIR)/extracted.spef
    write_spef $nominal
    foreach {corner scale} $::env(CORNER_CAPACITANCE) {
        set file $::env(RESULTS_DIR)/extracted_$corner.spef
        write_scaled_spef $nominal $file $scale
        foreach scene [scenes_of_corner $corner] {
            read_spef -corner $scene $file
        }
    }
}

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
    set held {func {scan_mode scan_en} shift {scan_mode scan_en rst_smp_n rst_mod_n rst_ring_n} capture {scan_mode}}
    foreach {mode sdc} [back_end_modes] {
        set_mode $mode
        unset_case_analysis [get_ports [dict get $held $mode]]
    }
    set_mode func
    repair_design {*}$args
    constrain_built_tree [back_end_modes]
}

proc both_modes {} {
    list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)
}

# capture joins the back end where the settings ask for it: it holds the tightest hold of the
# derivative and is the only mode that loads the scan_en tree
proc back_end_modes {} {
    set modes [both_modes]
    if {[info exists ::env(BACK_END_CAPTURE)] && $::env(BACK_END_CAPTURE) eq "1"} {
        lappend modes capture $::env(CAPTURE_SDC_FILE)
    }
    return $modes
}

# worst and total slack of every scene, setup and hold, in ns
proc timing_summary {file} {
    set out [open $file w]
    puts $out [format "%-11s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach {mode sdc} [back_end_modes] {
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
