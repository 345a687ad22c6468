# writes the trace of a four-bit counter (counter_tb.dut) that ends where the workload run of a bench log ends
lassign $argv bench_log trace
set in [open $bench_log]
set found [regexp -line {^\[([0-9.]+) ns\] workload: } [read $in] -> end_ns]
close $in
if {!$found} {
    error "no workload report in $bench_log"
}
set end [expr {round($end_ns * 1000)}]

set out [open $trace w]
puts $out "\$timescale 1ps \$end"
puts $out "\$scope module counter_tb \$end"
puts $out "\$scope module dut \$end"
puts $out "\$var wire 1 ! clk \$end"
puts $out "\$var wire 4 \" count \[3:0\] \$end"
puts $out "\$upscope \$end"
puts $out "\$upscope \$end"
puts $out "\$enddefinitions \$end"
for {set cycle 0} {$cycle * 10000 < $end} {incr cycle} {
    puts $out "#[expr {$cycle * 10000}]"
    puts $out 1!
    puts $out "b[format %04b [expr {$cycle % 16}]] \""
    puts $out "#[expr {$cycle * 10000 + 5000}]"
    puts $out 0!
}
puts $out "#$end"
close $out
