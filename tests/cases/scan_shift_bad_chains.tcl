# writes a copy of the scan netlist with two links of chain 2 swapped (its 101st flop
# then loops on itself) and the link into the 301st flop of chain 5 tied low
lassign $argv source chain_list target

set stream [open $chain_list]
set chains {}
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    dict lappend chains $chain [string map {\\ ""} [string trim $line]]
}
close $stream

set stream [open $source]
set netlist [read $stream]
close $stream

# range of the SCD connection of a register, found by its instance name
proc scd_range {name} {
    global netlist
    set start 0
    while {[set start [string first "\\$name " $netlist $start]] >= 0} {
        set after [string trimleft [string range $netlist [expr {$start + [string length $name] + 2}] [expr {$start + [string length $name] + 8}]]]
        if {[string index $after 0] eq "("} {
            set end [string first ";" $netlist $start]
            set pin [string first ".SCD(" $netlist $start]
            if {$pin < 0 || $pin > $end} break
            set close [string first ")" $netlist $pin]
            return [list [expr {$pin + 5}] [expr {$close - 1}]]
        }
        incr start
    }
    puts stderr "no register $name with an SCD pin"
    exit 1
}

set first [scd_range [lindex [dict get $chains 2] 100]]
set second [scd_range [lindex [dict get $chains 2] 101]]
set broken [scd_range [lindex [dict get $chains 5] 300]]
set first_net [string range $netlist {*}$first]
set second_net [string range $netlist {*}$second]

# later ranges first, so the earlier ones stay where they are
set edits [lsort -integer -decreasing -index 0 [list \
    [list {*}$first $second_net] [list {*}$second $first_net] [list {*}$broken "1'b0"]]]
foreach edit $edits {
    lassign $edit start end text
    set netlist [string replace $netlist $start $end $text]
}

set stream [open $target w]
puts -nonewline $stream $netlist
close $stream
