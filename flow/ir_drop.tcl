read_db $::env(RESULTS_DIR)/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_for_timing

# fed at the chip grid's landing points, as sign-off is
set in [open signoff/power.toml]
set text [read $in]
close $in
set supply [dict create VDD 1.08 VSS 0.0]
set strap_width 2.2
dict for {name volts} $supply {
    if {![regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $text -> points]} {
        error "ir_drop: signoff/power.toml has no sources for $name"
    }
    set file $::env(REPORTS_DIR)/power_sources_$name.csv
    set out [open $file w]
    set count 0
    foreach {match x y} [regexp -all -inline {\["TopMetal1", ([-0-9.]+), ([-0-9.]+)\]} $points] {
        puts $out [format "%.3f,%.3f,%.1f,%.2f" $x $y $strap_width $volts]
        incr count
    }
    close $out
    puts "ir_drop: $name fed at $count points"
    analyze_power_grid -net $name -vsrc $file -voltage_file $::env(REPORTS_DIR)/ir_$name.csv
}
