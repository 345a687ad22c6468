# run as: openroad -exit scripts/handoff_ir_drop.tcl, with OUT, SOURCES (the sign-off's power sources)
# and SIGNOFF_REPORTS
package require json
set out $::env(OUT)
set layout $::env(LAYOUT_COMMIT)
set make_target $::env(HANDOFF_TARGET)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(RESULTS_DIR)/final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
read_sdc $out/chabazite_func.sdc

# power at the typical corner with the timer's default activity
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> power]} {
    error "no total in the power report"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# the straps of each net and the landing points at a pitch, as the chip grid would cross them
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
}
proc landing_points {straps name offset pitch} {
    global height
    set points {}
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
        foreach strap [dict get $straps $name] {
            lassign $strap x bottom top
            if {$y >= $bottom && $y <= $top} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# the specified pitch must give the sign-off's own sources
set first [dict create VDD 25.0 VSS 75.0]
set in [open $::env(SOURCES)]
set text [read $in]
close $in
dict for {name offset} $first {
    regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $text -> listed
    set expected [llength [regexp -all -inline {\["TopMetal1"} $listed]]
    set found [llength [landing_points $straps $name $offset 100.0]]
    if {$found != $expected} {
        error "$found $name landing points at 100 um, $::env(SOURCES) lists $expected"
    }
}

# at 1600 um each net lands along one row at the south edge only
set pitches {100 200 400 800 1600}
set supply 1.2
set results {}
foreach pitch $pitches {
    dict for {name offset} $first {
        set volts [expr {$name eq "VDD" ? $supply : 0.0}]
        set file $out/reports/ir_sources_${name}_$pitch.csv
        set channel [open $file w]
        set points [landing_points $straps $name $offset $pitch]
        foreach point $points {
            puts $channel [format "%.3f,%.3f,2.2,%.2f" {*}$point $volts]
        }
        close $channel
        set voltages $out/reports/ir_${name}_$pitch.csv
        analyze_power_grid -net $name -vsrc $file -voltage_file $voltages

        # worst node of the net, from the voltage file
        set worst 0.0
        set in [open $voltages]
        gets $in
        while {[gets $in line] >= 0} {
            set voltage [lindex [split $line ,] end]
            set worst [expr {max($worst, abs($voltage - $volts))}]
        }
        close $in
        dict set results $pitch $name [list [llength $points] $worst]
    }
}

# sign-off's own drop at the specified landing, where it read this very DEF
set digest [lindex [exec sha256sum $::env(RESULTS_DIR)/final.def] 0]
set signoff ""
foreach file $::env(SIGNOFF_REPORTS) {
    set in [open $file]
    set report [json::json2dict [read $in]]
    close $in
    if {[dict exists $report inputs $::env(RESULTS_DIR)/final.def] &&
        [dict get $report inputs $::env(RESULTS_DIR)/final.def] eq $digest &&
        [dict exists $report figures ir_drop_pct]} {
        set signoff [format "Sign-off's own static drop at the 100 um landing is %.2f%% (%.2f mV) with its own activity (%s)." \
            [dict get $report figures ir_drop_pct] [dict get $report figures ir_drop_mv] $file]
        if {[dict exists $report figures power_mw]} {
            set signoff "[format {Sign-off's power check gives %.1f mW.} [dict get $report figures power_mw]] $signoff"
        }
        break
    }
}

set table [open $out/doc/ir_drop.rst w]
puts $table ".. written by scripts/handoff_ir_drop.tcl (make $make_target), layout of $layout"
puts $table ""
if {$signoff ne ""} {
    puts $table $signoff
    puts $table ""
}
puts $table [format ".. list-table:: static drop against the chip grid's pitch, %.1f mW at the typical corner with the timer's default activity" [expr {$power * 1e3}]]
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {"pitch (um)" "VDD points" "VDD drop" "VSS points" "VSS drop" "against 100 um"} {
    puts $table [expr {$heading eq "pitch (um)" ? "   * - $heading" : "     - $heading"}]
}
set reference [tcl::mathfunc::max {*}[lmap name {VDD VSS} {lindex [dict get $results 100 $name] 1}]]
foreach pitch $pitches {
    lassign [dict get $results $pitch VDD] vdd_points vdd_drop
    lassign [dict get $results $pitch VSS] vss_points vss_drop
    puts $table "   * - $pitch"
    puts $table "     - $vdd_points"
    puts $table [format "     - %.3f%%" [expr {100 * $vdd_drop / $supply}]]
    puts $table "     - $vss_points"
    puts $table [format "     - %.3f%%" [expr {100 * $vss_drop / $supply}]]
    puts $table [format "     - %.1f x" [expr {max($vdd_drop, $vss_drop) / $reference}]]
}
close $table
puts [read [set in [open $out/doc/ir_drop.rst]]][close $in]
