# the released scenes, with the capture mode beside func and shift
source flow/scenes.tcl

proc all_modes {} {
    concat [both_modes] [list capture $::env(CAPTURE_SDC_FILE)]
}

# worst and total slack of every scene in ns: setup and hold, recovery and removal apart
proc mode_summary {file} {
    set out [open $file w]
    puts $out [format "%-13s %9s %10s %9s %10s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns recovery removal]
    foreach {mode sdc} [all_modes] {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set recovery [async_slack max $scene]
            set removal [async_slack min $scene]
            puts $out [format "%-13s %9.3f %10.3f %9.3f %10.3f %9s %9s" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $recovery $removal]
        }
    }
    close $out
    puts [read [set in [open $file]]][close $in]
}

# the worst recovery (max) or removal (min) check of a scene, or none
proc async_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -path_group asynchronous]
    if {$paths eq ""} {
        return none
    }
    format %.3f [get_property [lindex $paths 0] slack]
}
