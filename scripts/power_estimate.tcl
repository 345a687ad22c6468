set annotation_limit 0.05
set trace_scope chabazite_tb/dut

proc fail {message} {
    puts "POWER ESTIMATE FAIL: $message"
    exit 1
}

proc read_file {name} {
    set in [open $name]
    set text [read $in]
    close $in
    return $text
}

# inputs
foreach name {DEF ESTIMATE_STAGE TRACE BENCH_LOG SIMULATION_STATUS TYPICAL_LIB_FILES ESTIMATE_DIR SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(DEF) $::env(TRACE) $::env(BENCH_LOG) $::env(SDC_FILE) {*}$::env(TYPICAL_LIB_FILES)] {
    if {![file exists $file]} {
        fail "missing input $file"
    }
}

# verdict of the workload run
set bench [read_file $::env(BENCH_LOG)]
if {[regexp -line {^BENCH FAIL.*$} $bench failure]} {
    fail "the workload run failed: $failure"
}
if {![regexp -line {^BENCH PASS} $bench]} {
    fail "the workload run has no verdict, see $::env(BENCH_LOG)"
}
if {$::env(SIMULATION_STATUS) ne "0"} {
    fail "the simulator ended with exit code $::env(SIMULATION_STATUS), see $::env(BENCH_LOG)"
}

# workload window
# The window runs from time zero, reset included, to the bench's workload report, after which the
# bench finishes. Sign-off counts its toggles over the same span, so the trace must end exactly there.
if {![regexp -line {^\[([0-9.]+) ns\] workload: } $bench -> window_end]} {
    fail "no workload report in $::env(BENCH_LOG), so no window"
}
set trace [open $::env(TRACE)]
set head [read $trace 65536]
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end} $head -> scale unit]} {
    close $trace
    fail "no timescale in $::env(TRACE)"
}
set tick_ns [expr {$scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
seek $trace [expr {max(0, [file size $::env(TRACE)] - 65536)}]
set times [regexp -all -line -inline {^#(\d+)\s*$} [read $trace]]
close $trace
if {![llength $times]} {
    fail "no time stamp at the end of $::env(TRACE)"
}
set trace_end [expr {[lindex $times end] * $tick_ns}]
if {abs($trace_end - $window_end) > 0.001} {
    fail [format "the trace ends at %.3f ns and the workload at %.3f ns" $trace_end $window_end]
}
puts [format "workload window: 0 to %.3f ns" $window_end]

# layout and views at the typical corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# constraints, clocks propagated where the trees exist
set ::clock_tree_built [expr {$::env(ESTIMATE_STAGE) ne "placed"}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the clock nets take the clock wire values, so the clocks must be known first
estimate_parasitics -placement

# activity
# the bench's real variables are not nets, and the reader warns on each of them
suppress_message STA 809
set started [clock seconds]
if {[catch {read_vcd -scope $trace_scope $::env(TRACE)} message]} {
    fail "activity read of $::env(TRACE) failed: $message"
}
puts "activity read: [expr {[clock seconds] - $started}] s"

set macro_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_cells [$master getName]
        }
    }
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# pins without activity from the trace
# The timer drops the trace's activity on the SRAM outputs and so on the register inputs behind them
# (448 and 224 pins on release 1.4), which stay counted here as pins without activity.
set pins 0
set missing {}
set instances [get_cells *]
foreach instance $instances {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "vcd"} {
            lappend missing [plain_name $pin]
        }
    }
}
file mkdir $::env(ESTIMATE_DIR)/power $::env(ESTIMATE_DIR)/activity
set out [open $::env(ESTIMATE_DIR)/power/unannotated.txt w]
puts -nonewline $out [join $missing \n]
close $out
if {$pins == 0} {
    fail "no cell pins in $::env(DEF)"
}
set share [expr {double([llength $missing]) / $pins}]
set annotation [format "%d of %d pins (%.2f%%) without activity from the trace" [llength $missing] $pins [expr {100 * $share}]]
puts $annotation
if {$share > $annotation_limit} {
    fail "$annotation, more than [expr {100 * $annotation_limit}]%"
}

# groups: macros, then cells that drive a clock, then registers
set group [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set group [plain_name [$pin instance]] clock
    }
}
set registers {}
foreach register [all_registers -cells] {
    set name [plain_name $register]
    if {![dict exists $group $name] && [get_property $register ref_name] ni $macro_cells} {
        dict set group $name sequential
        lappend registers $register
    }
}

# power of every instance
set totals [dict create]
foreach name {clock sequential combinational macro total} {
    dict set totals $name {0.0 0.0 0.0 0.0}
}
set table [open $::env(ESTIMATE_DIR)/power/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach instance $instances {
    set name [plain_name $instance]
    set cell [get_property $instance ref_name]
    set power [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list $name $cell {*}$power] \t]
    if {$cell in $macro_cells} {
        set kind macro
    } elseif {[dict exists $group $name]} {
        set kind [dict get $group $name]
    } else {
        set kind combinational
    }
    foreach key [list $kind total] {
        dict set totals $key [lmap sum [dict get $totals $key] value $power {expr {$sum + $value}}]
    }
}
close $table

set out [open $::env(ESTIMATE_DIR)/power/groups.tsv w]
puts $out [join {group internal_w switching_w leakage_w total_w} \t]
dict for {name values} $totals {
    puts $out [join [list $name {*}$values] \t]
}
close $out

# register pins in sign-off's activity format
set out [open $::env(ESTIMATE_DIR)/activity/activity.tcl w]
set written 0
foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [get_property $pin activity] density duty
        set key [string map {\\ \\\\ \[ \\\[ \] \\\] \$ \\\$ \" \\\"} [string map {/ .} [plain_name $pin]]]
        puts $out [format {set "::so::activity(%s)" {%g %g}} $key $density $duty]
        incr written
    }
}
close $out

report_power > $::env(ESTIMATE_DIR)/power/report_power.txt

puts [format "%-14s %10s %10s %10s %10s" group internal_mw switching_mw leakage_mw total_mw]
dict for {name values} $totals {
    puts [format "%-14s %10.3f %10.3f %10.4f %10.3f" $name {*}[lmap value $values {expr {$value * 1e3}}]]
}
puts "activity of $written register pins written"

set milliwatts [lmap name {total clock sequential combinational macro} {expr {[lindex [dict get $totals $name] 3] * 1e3}}]
puts [format "POWER ESTIMATE PASS: %.2f mW on %s (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f mW),\
    typical corner, workload 0 to %.3f ns" {*}[linsert $milliwatts 1 [file tail $::env(DEF)]] $window_end]
