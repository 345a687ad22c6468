# writes, for every register in chain order, which reset inputs clear it in functional mode,
# as found on the synthesized netlist: chain, position, rst_smp_n, rst_mod_n, rst_ring_n, name
lassign $argv netlist_file liberty_file chain_list target
set resets {rst_smp_n rst_mod_n rst_ring_n}

proc fail {message} {
    puts "RESET IN TEST FAIL: $message"
    exit 1
}

proc net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}

# cell functions
set stream [open $liberty_file]
set cell ""
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell]} {
        set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        if {$direction eq "output"} {
            dict set outputs $cell $pin ""
        }
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set outputs $cell $pin $function
    }
}
close $stream
if {![info exists outputs]} {
    fail "no cells in $liberty_file"
}

# instances and drivers
set stream [open $netlist_file]
set text [read $stream]
close $stream

proc sequential {type} {
    global outputs
    foreach function [dict values [dict get $outputs $type]] {
        if {[string match *IQ* $function]} {
            return 1
        }
    }
    return 0
}

set types {}
set connections {}
set drivers {}
set flops {}
foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
    set statement [string trim $statement]
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> type name body] || $type eq "module"} continue
    set name [net_name $name]
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)} $body] {
        dict set pins $pin [net_name $net]
    }
    dict set types $name $type
    dict set connections $name $pins
    if {[dict exists $outputs $type]} {
        foreach pin [dict keys [dict get $outputs $type]] {
            if {[dict exists $pins $pin]} {
                dict set drivers [dict get $pins $pin] [list $name $pin]
            }
        }
        if {[dict exists $pins RESET_B] && [sequential $type]} {
            lappend flops $name
        }
    } else {
        # macros and unknown cells: every connection counts as driven by them
        foreach {pin net} $pins {
            if {![dict exists $drivers $net]} {
                dict set drivers $net [list $name ""]
            }
        }
    }
}
puts "[llength $flops] registers with a reset pin in $netlist_file"

# synchronizers and the reset input behind each
set synchronizers {}
foreach flop $flops {
    if {![regexp {^(u_reset_sync_\w+)\.stage2} $flop -> synchronizer]} continue
    set net [dict get $connections $flop Q]
    set source [dict get $connections $flop D]
    for {set step 0} {$step < 8 && [dict exists $drivers $source]} {incr step} {
        lassign [dict get $drivers $source] driver pin
        set type [dict get $types $driver]
        set pins [dict get $connections $driver]
        if {$pin ne "" && [sequential $type] && [dict exists $pins D]} {
            set source [dict get $pins D]
        } elseif {$pin ne "" && [dict get $outputs $type $pin] eq "A"} {
            set source [dict get $pins A]
        } else {
            fail "the input of $synchronizer runs through $driver ($type)"
        }
    }
    if {[lsearch -exact $resets $source] < 0} {
        fail "$synchronizer is fed from $source, not a reset input"
    }
    dict set synchronizers $net $source
    puts "$synchronizer: $source"
}
if {[dict size $synchronizers] == 0} {
    fail "no u_reset_sync_*.stage2 registers in $netlist_file"
}

# value of a net with every synchronizer output given and scan_mode low
proc value {net} {
    global known drivers types connections outputs
    if {[dict exists $known $net]} {
        return [dict get $known $net]
    }
    switch -- $net {
        1'b0 - 1'h0 { return 0 }
        1'b1 - 1'h1 { return 1 }
    }
    if {![dict exists $drivers $net]} {
        fail "a reset cone reaches $net, which is neither a reset nor scan_mode"
    }
    lassign [dict get $drivers $net] driver pin
    set type [dict get $types $driver]
    set pins [dict get $connections $driver]
    if {$pin eq "" || [sequential $type]} {
        fail "a reset cone reaches $net from $driver ($type)"
    }
    set function [dict get $outputs $type $pin]
    if {$function eq ""} {
        fail "no function for $type $pin"
    }
    set expression [string map {* " && " + " || " ^ " ^ "} $function]
    set expression [regsub -all {([A-Za-z_]\w*)} $expression {$inputs(\1)}]
    foreach input [regexp -all -inline {[A-Za-z_]\w*} $function] {
        if {![dict exists $pins $input]} {
            fail "$driver ($type) has no connection on $input"
        }
        set inputs($input) [value [dict get $pins $input]]
    }
    set result [expr $expression]
    dict set known $net $result
    return $result
}

set chains {}
set stream [open $chain_list]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {[string trim $line] eq ""} continue
    dict lappend chains $chain [string map {\\ ""} [string trim $line]]
}
close $stream

# the reset pins with the synchronizer outputs given and scan_mode low, once with the reset inputs
# low and once high: a design with the scan-mode bypass reaches the inputs through the bypass, which
# scan_mode low deselects, and a reset pin that follows an input directly there is a fault
proc reset_pin_values {synchronizer_values} {
    global known flops connections resets
    set runs {}
    foreach level {0 1} {
        set known [dict merge [dict create scan_mode 0] $synchronizer_values]
        foreach reset $resets {
            dict set known $reset $level
        }
        lappend runs [lmap flop $flops {value [dict get $connections $flop RESET_B]}]
    }
    foreach flop $flops low [lindex $runs 0] high [lindex $runs 1] {
        if {$low != $high} {
            fail "$flop follows a reset input directly with scan_mode low"
        }
    }
    lindex $runs 0
}

# a register cleared with every reset input high would never leave reset
set values [reset_pin_values [dict map {net source} $synchronizers {expr 1}]]
foreach flop $flops value $values {
    if {!$value} {
        fail "$flop is cleared with every reset input inactive"
    }
}

# clearing per reset input
foreach reset $resets {
    set values [reset_pin_values [dict map {net source} $synchronizers {expr {$source ne $reset}}]]
    set count 0
    foreach flop $flops value $values {
        set cleared [expr {!$value}]
        dict set clears $flop $reset $cleared
        incr count $cleared
    }
    puts "$reset clears $count registers"
}

set tied 0
set shared 0
foreach flop $flops {
    set count [tcl::mathop::+ {*}[dict values [dict get $clears $flop]]]
    if {$count == 0} {
        incr tied
    } elseif {$count > 1} {
        incr shared
    }
}
puts "$tied registers cleared by no reset input, $shared by more than one"

set stream [open $target w]
set listed 0
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        if {![dict exists $clears $name]} {
            fail "chain $chain register $name is not in $netlist_file"
        }
        puts $stream "$chain $position [join [dict values [dict get $clears $name]]] $name"
        incr position
        incr listed
    }
}
close $stream
if {$listed != [llength $flops]} {
    fail "the chains hold $listed registers, $netlist_file [llength $flops]"
}
puts "$listed registers in [dict size $chains] chains written to $target"
