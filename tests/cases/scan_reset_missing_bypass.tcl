# writes a copy of a release 1.1 netlist in which the scan bypass of u_reset_sync_smp_in_ring is
# left out: the pin of its multiplexer that takes rst_smp_n is tied high, so that in scan mode the
# synchronizer holds its reset released as in release 1.0 and rst_smp_n no longer clears the five
# clk_ring registers behind it (six in the sources with the ring node's mend).
# Moving that pin to the stage2 side instead would let the shifted data clear those registers
# during the unload, a fault that the check finds as well but that hides the missing bypass.
lassign $argv source target
set synchronizer u_reset_sync_smp_in_ring
set reset rst_smp_n

set stream [open $source]
set statements [split [string map [list ";\n" \x01] [read $stream]] \x01]
close $stream

proc net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}

set buffered {}
set connections {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> type name body] && $type ne "module"} {
        set pins {}
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)} $body] {
            dict set pins $pin $net
        }
        dict set connections $index [list [net_name $name] $pins]
        if {[string match sg13g2_buf_* $type]} {
            dict set buffered [net_name [dict get $pins X]] [net_name [dict get $pins A]]
        }
    }
    incr index
}

proc source_net {net} {
    global buffered
    set net [net_name $net]
    while {[dict exists $buffered $net]} {
        set net [dict get $buffered $net]
    }
    return $net
}

set stage2 ""
dict for {index cell} $connections {
    lassign $cell name pins
    if {[string match $synchronizer.stage2* $name]} {
        set stage2 [net_name [dict get $pins Q]]
    }
}
if {$stage2 eq ""} {
    puts stderr "no $synchronizer.stage2 register in $source"
    exit 1
}

# the bypass: a cell that takes both the stage2 net and the reset input
set found {}
dict for {index cell} $connections {
    lassign $cell name pins
    set reset_pin ""
    set stage2_pin ""
    dict for {pin net} $pins {
        if {$pin in {X Y Q}} continue
        switch -- [source_net $net] \
            $reset {set reset_pin $pin} \
            $stage2 {set stage2_pin $pin}
    }
    if {$reset_pin ne "" && $stage2_pin ne ""} {
        lappend found [list $index $name $reset_pin]
    }
}
if {[llength $found] != 1} {
    puts stderr "[llength $found] cells in $source take both $stage2 and $reset, one bypass expected"
    exit 1
}

lassign [lindex $found 0] index name pin
set statement [lindex $statements $index]
regsub "\\.$pin\\(\\s*(\\\\\\S+\\s|\[^()\\s\]*)\\s*\\)" $statement ".$pin\(1'b1)" statement
lset statements $index $statement
puts "$name: $pin tied high"

set stream [open $target w]
puts -nonewline $stream [join $statements ";\n"]
close $stream
