read_db $::env(RESULTS_DIR)/final.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -for_timing

# the chip grid lands where its TopMetal2 straps, on the same pitch and offset as the TopMetal1
# straps, cross the TopMetal1 straps of each net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch 75.6
set offset 13.6
set width 2.2
set supply [dict create VDD 1.08 VSS 0.0]
dict for {name volts} $supply {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set file $::env(REPORTS_DIR)/power_sources_$name.csv
    set out [open $file w]
    set count 0
    for {set y [expr {[$core yMin] / double($dbu) + $offset + $width / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
        foreach x $straps {
            puts $out [format "%.2f,%.2f,%.1f,%.2f" $x $y $width $volts]
            incr count
        }
    }
    close $out
    puts [format "ir_drop: %s fed at %d points, %d TopMetal1 straps by rows %.1f um apart" $name $count [llength $straps] $pitch]
    analyze_power_grid -net $name -vsrc $file -voltage_file $::env(REPORTS_DIR)/ir_$name.csv
}
