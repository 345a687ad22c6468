set clock_ports {clk_smp clk_mod clk_ring scan_clk}
# a pin that both the scan clock and a functional clock reach, through a clock mux, takes the functional one
set scan_clock scan_clk

set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc verdict {} {
    if {![llength $::failures]} return
    foreach text $::failures {
        puts "FAIL: $text"
    }
    puts "POWER BREAKDOWN FAIL"
    exit 1
}

# inputs
foreach variable {POWER_TABLE POWER_ACTIVITY POWER_NETLIST BREAKDOWN} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
verdict
set table_file $::env(POWER_TABLE)
set activity_file $::env(POWER_ACTIVITY)
set netlist_file $::env(POWER_NETLIST)
foreach file [list $table_file $activity_file $netlist_file] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing input $file"
    }
}
verdict

# power table
set power {}
set table_total 0.0
set in [open $table_file]
set columns [list instance cell internal_w switching_w leakage_w total_w]
if {[gets $in line] < 0 || $line ne [join $columns \t]} {
    fail "unparsed line 1 of $table_file: $line"
}
set line_number 1
while {[gets $in line] >= 0} {
    incr line_number
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6 || [llength [lmap value [lrange $fields 2 end] {
            if {[string is double -strict $value]} continue
            set value
        }]]} {
        fail "unparsed line $line_number of $table_file: $line"
        continue
    }
    lassign $fields instance cell
    if {[dict exists $power $instance]} {
        fail "instance $instance appears twice in $table_file"
    }
    dict set power $instance [list $cell [lindex $fields 5]]
    set table_total [expr {$table_total + [lindex $fields 5]}]
}
close $in

# toggle rates by pin and port
# The file ends with the loop that applies the rates to the design, which is the one command
# other than the rate lines that it may hold.
set rates {}
set in [open $activity_file]
set line_number 0
set command ""
while {[gets $in line] >= 0} {
    incr line_number
    if {$command eq ""} {
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
            && [string is double -strict $rate] && [string is double -strict $duty]} {
            dict set rates [subst -nocommands -novariables $name] $rate
            continue
        }
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        set command_line $line_number
    }
    append command $line \n
    if {[info complete $command]} {
        if {![regexp {^\s*foreach\s} $command] || [string first ::so::activity $command] < 0} {
            fail "unparsed line $command_line of $activity_file: [lindex [split $command \n] 0]"
        }
        set command ""
    }
}
close $in
if {$command ne ""} {
    fail "unparsed line $command_line of $activity_file: [lindex [split $command \n] 0]"
}

# netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[catch {read_verilog $netlist_file; link_design $::env(DESIGN_NAME)} message]} {
    fail "netlist $netlist_file not read: $message"
    verdict
}
set block [ord::get_db_block]

# each master's role, clock pins and outputs from its Liberty cell
set masters {}
proc describe {master} {
    global masters
    set name [$master getName]
    if {[dict exists $masters $name]} {
        return [dict get $masters $name]
    }
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend outputs [$mterm getName]
        }
    }
    set clocks {}
    set register_clocks {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
        foreach pin [get_lib_pins -quiet */$name/*] {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
            lappend clocks [get_name $pin]
            if {[get_property $pin is_register_clock]} {
                lappend register_clocks [get_name $pin]
            }
        }
    }
    if {$cell ne "" && [get_property $cell is_memory]} {
        set role macro
    } elseif {[llength $register_clocks]} {
        set role register
    } elseif {$cell ne "" && [llength $clocks]} {
        set role gate
    } elseif {[$master isCore] && ![llength $outputs]} {
        set role physical
    } elseif {$cell ne "" && [$master isCore]} {
        set role logic
    } else {
        set role unknown
    }
    dict set masters $name [dict create role $role clocks $clocks register_clocks $register_clocks outputs $outputs]
    dict get $masters $name
}

proc plain {name} {
    string map {\\ {}} $name
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

# clock paths, forward from each clock port
# Every cell that a clock reaches is followed, on a clock gate only from its clock pin, and the
# cells that lead to no register or SRAM clock pin are dropped afterwards.
set net_ports {}
set net_sinks {}
set net_cells {}
set cell_ports {}
set cell_outputs {}
set output_nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is not in the netlist"
        continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create [[$bterm getNet] getId] 1]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        set net_id [$net getId]
        dict lappend net_ports $net_id $port
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set pin [[$iterm getMTerm] getName]
            set master [describe [$inst getMaster]]
            set role [dict get $master role]
            if {$role in {register macro}} {
                if {$pin in [dict get $master clocks] && $port eq [lindex [dict get $net_ports $net_id] 0]} {
                    dict lappend net_sinks $net_id $name
                }
                continue
            }
            if {$role eq "gate" && $pin ni [dict get $master clocks]} continue
            if {$port eq [lindex [dict get $net_ports $net_id] 0]} {
                dict lappend net_cells $net_id $name
            }
            dict lappend cell_ports $name $port
            if {![dict exists $output_nets $name]} {
                set nets {}
                foreach output [dict get $master outputs] {
                    set out_net [[$inst findITerm $output] getNet]
                    if {$out_net ne "NULL"} {
                        lappend nets $out_net
                    }
                }
                dict set output_nets $name $nets
                dict set cell_outputs $name [lmap out_net $nets {$out_net getId}]
            }
            foreach out_net [dict get $output_nets $name] {
                if {![dict exists $seen [$out_net getId]]} {
                    dict set seen [$out_net getId] 1
                    lappend queue $out_net
                }
            }
        }
    }
}
foreach {net_id ports} $net_ports {
    dict set net_ports $net_id [lsort -unique $ports]
}
foreach {name ports} $cell_ports {
    dict set cell_ports $name [lsort -unique $ports]
}

proc unit_of {name} {
    set dot [string first . $name]
    expr {$dot < 0 ? "" : [string range $name 0 $dot-1]}
}

proc clock_of {ports} {
    set functional [lsearch -all -inline -not -exact $ports $::scan_clock]
    join [expr {[llength $functional] ? $functional : $ports}] +
}

# sink pins below each traced net, counted by unit
set sink_units {}
proc sinks_below {net_id} {
    global sink_units net_sinks net_cells cell_outputs
    if {[dict exists $sink_units $net_id]} {
        return [dict get $sink_units $net_id]
    }
    dict set sink_units $net_id {}
    set units {}
    if {[dict exists $net_sinks $net_id]} {
        foreach name [dict get $net_sinks $net_id] {
            dict incr units [unit_of $name]
        }
    }
    if {[dict exists $net_cells $net_id]} {
        foreach name [dict get $net_cells $net_id] {
            foreach out_id [dict get $cell_outputs $name] {
                dict for {unit count} [sinks_below $out_id] {
                    dict incr units $unit $count
                }
            }
        }
    }
    dict set sink_units $net_id $units
    return $units
}

set tree {}
dict for {name outputs} $cell_outputs {
    set units {}
    foreach out_id $outputs {
        dict for {unit count} [sinks_below $out_id] {
            dict incr units $unit $count
        }
    }
    if {[dict size $units]} {
        dict set tree $name $units
    }
}

# kinds and rows
set kinds {clock sequential combinational macro}
set kind_totals [dict create clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
set kind_cells [dict create clock 0 sequential 0 combinational 0 macro 0]
set row_fields {cells registers register sram tree gates gate logic total}
set rows {}
proc add_to_row {row field watts} {
    global rows row_fields
    if {![dict exists $rows $row]} {
        dict set rows $row [dict create {*}[concat {*}[lmap name $row_fields {list $name 0}]]]
    }
    foreach {name amount} [list cells 1 $field $watts total $watts] {
        dict set rows $row $name [expr {[dict get $rows $row $name] + $amount}]
    }
    if {$field in {register gate}} {
        dict set rows $row ${field}s [expr {[dict get $rows $row ${field}s] + 1}]
    }
}

set register_cells {}
set gate_cells {}
set top_logic {}
dict for {name entry} $power {
    lassign $entry cell watts
    if {![dict exists $instances $name]} {
        fail "instance $name of the table is not in the netlist"
        continue
    }
    set inst [dict get $instances $name]
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $cell} {
        fail "instance $name is $cell in the table and $master_name in the netlist"
    }
    set master [describe [$inst getMaster]]
    set role [dict get $master role]
    set unit [unit_of $name]
    switch $role {
        macro {
            set kind macro
            set row [expr {$unit eq "" ? "top-level macro" : $unit}]
            add_to_row $row sram $watts
        }
        register {
            set kind sequential
            set row [expr {$unit eq "" ? "top-level sequential" : $unit}]
            add_to_row $row register $watts
            dict set register_cells $name [list $inst $row]
        }
        gate - logic - physical {
            if {[dict exists $tree $name]} {
                set kind clock
                set sink_units [dict keys [dict get $tree $name]]
                set clock [clock_of [dict get $cell_ports $name]]
                if {$unit ne ""} {
                    set row $unit
                } elseif {[llength $sink_units] == 1} {
                    set row [lindex $sink_units 0]
                    if {$row eq ""} {
                        set row "top-level tree $clock"
                    }
                } else {
                    set row "shared tree $clock"
                }
                if {$role eq "gate"} {
                    add_to_row $row gate $watts
                    dict set gate_cells $name [list $inst $clock $watts]
                } else {
                    add_to_row $row tree $watts
                }
            } else {
                set kind combinational
                if {$unit ne ""} {
                    set row $unit
                } elseif {$role eq "physical"} {
                    set row "top-level physical"
                } else {
                    set row "top-level combinational"
                    lappend top_logic $name
                }
                add_to_row $row logic $watts
            }
        }
        default {
            fail "instance $name ($cell) is in no kind"
            continue
        }
    }
    dict set kind_totals $kind [expr {[dict get $kind_totals $kind] + $watts}]
    dict incr kind_cells $kind
}

set missing [lmap name [dict keys $instances] {
    if {[dict exists $power $name]} continue
    set name
}]
if {[llength $missing]} {
    fail "[llength $missing] instances of the netlist are not in the table, first [lindex $missing 0]"
}

# load and output change per register against its clock
# A register on a gated clock sees fewer clock edges than its port, so its clock pin's rate over
# the port's is the share of cycles in which it loads.
proc rate {pin} {
    global rates
    if {![dict exists $rates $pin]} {
        fail "no toggle rate for $pin in the activity file"
        return ""
    }
    dict get $rates $pin
}

set load_shares {}
set change_shares {}
set row_clocks {}
dict for {name entry} $register_cells {
    lassign $entry inst row
    set master [describe [$inst getMaster]]
    set clock_pin [lindex [dict get $master register_clocks] 0]
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net eq "NULL" || ![dict exists $net_ports [$net getId]]} {
        fail "register $name: its clock pin reaches no clock port"
        continue
    }
    set clock [clock_of [dict get $net_ports [$net getId]]]
    dict set row_clocks $row $clock 1
    set clock_rate [expr {[string first + $clock] < 0 ? [rate $clock] : ""}]
    set pin_rate [rate $name.$clock_pin]
    set output_rates [lmap output [dict get $master outputs] {rate $name.$output}]
    if {$clock_rate eq "" || $clock_rate == 0 || $pin_rate eq "" || "" in $output_rates} continue
    dict lappend load_shares $row [expr {$pin_rate / $clock_rate}]
    dict lappend change_shares $row [expr {[tcl::mathfunc::max {*}$output_rates] / ($clock_rate / 2.0)}]
}

# top-level combinational by the units that its outputs reach through more logic
# A register, SRAM or other cell named inside a unit ends the search, as does an output port.
set reach {}
proc reached_units {net} {
    global reach tree
    set id [$net getId]
    if {[dict exists $reach $id]} {
        return [dict get $reach $id]
    }
    dict set reach $id {}
    set units [expr {[llength [$net getBTerms]] ? {{output ports}} : {}}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set unit [unit_of $name]
        set role [dict get [describe [$inst getMaster]] role]
        if {$unit ne ""} {
            lappend units $unit
        } elseif {$role in {register macro}} {
            lappend units "top-level sequential"
        } elseif {![dict exists $tree $name]} {
            foreach output [dict get [describe [$inst getMaster]] outputs] {
                set out_net [[$inst findITerm $output] getNet]
                if {$out_net ne "NULL"} {
                    lappend units {*}[reached_units $out_net]
                }
            }
        }
    }
    set units [lsort -unique $units]
    dict set reach $id $units
    return $units
}

set logic_reach {}
foreach name $top_logic {
    set inst [dict get $instances $name]
    set units {}
    foreach output [dict get [describe [$inst getMaster]] outputs] {
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net ne "NULL"} {
            lappend units {*}[reached_units $out_net]
        }
    }
    set units [lsort -unique $units]
    set row [expr {[llength $units] == 1 ? [lindex $units 0] : [llength $units] ? "several units" : "no load"}]
    dict update logic_reach $row entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count watts
        set entry [list [incr count] [expr {$watts + [lindex [dict get $power $name] 1]}]]
    }
}

# report
proc milliwatts {watts} {
    format %.3f [expr {$watts * 1000.0}]
}
proc mean_percent {values} {
    if {![llength $values]} {
        return -
    }
    format %.1f [expr {100.0 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc row_order {row} {
    expr {[string match "shared tree *" $row] ? 1 : [string match "top-level *" $row] ? 2 : 0}
}

set lines {}
lappend lines "power breakdown of $::env(DESIGN_NAME): table $table_file (md5 [string range [lindex [exec md5sum $table_file] 0] 0 7]),\
    activity $activity_file, netlist $netlist_file"
lappend lines ""
lappend lines [format "%-14s %8s %10s %7s" kind cells mW share_%]
set kind_sum 0.0
foreach kind $kinds {
    set watts [dict get $kind_totals $kind]
    set kind_sum [expr {$kind_sum + $watts}]
    lappend lines [format "%-14s %8d %10s %7.1f" $kind [dict get $kind_cells $kind] [milliwatts $watts] \
        [expr {$table_total == 0 ? 0 : 100.0 * $watts / $table_total}]]
}
lappend lines [format "%-14s %8d %10s %7.1f" total [dict size $power] [milliwatts $table_total] 100.0]

lappend lines ""
lappend lines [format "%-26s %7s %9s %11s %8s %8s %5s %8s %8s %9s" \
    unit cells registers register_mW sram_mW tree_mW gates gate_mW comb_mW total_mW]
set sorted [lsort -command {apply {{a b} {
    set order [expr {[row_order $a] - [row_order $b]}]
    expr {$order ? $order : [string compare -nocase $a $b]}
}}} [dict keys $rows]]
set row_sum 0.0
foreach row $sorted {
    set values [dict get $rows $row]
    lappend lines [format "%-26s %7d %9d %11s %8s %8s %5d %8s %8s %9s" $row [dict get $values cells] \
        [dict get $values registers] {*}[lmap field {register sram tree} {milliwatts [dict get $values $field]}] \
        [dict get $values gates] {*}[lmap field {gate logic total} {milliwatts [dict get $values $field]}]]
    set row_sum [expr {$row_sum + [dict get $values total]}]
}

lappend lines ""
lappend lines [format "%-48s %-8s %6s %9s %8s  %s" clock_gate clock sinks enabled_% mW sink_units]
foreach name [lsort -dictionary [dict keys $gate_cells]] {
    lassign [dict get $gate_cells $name] inst clock watts
    set units [dict get $tree $name]
    set enabled -
    set output [lindex [dict get [describe [$inst getMaster]] outputs] 0]
    if {[dict exists $rates $name.$output] && [dict exists $rates $clock] && [dict get $rates $clock] > 0} {
        set enabled [format %.1f [expr {100.0 * [dict get $rates $name.$output] / [dict get $rates $clock]}]]
    }
    lappend lines [format "%-48s %-8s %6d %9s %8s  %s" $name $clock [tcl::mathop::+ {*}[dict values $units]] $enabled \
        [milliwatts $watts] [join [lmap unit [lsort -dictionary [dict keys $units]] {
            expr {$unit eq "" ? "top-level" : $unit}
        }] " "]]
}

lappend lines ""
lappend lines [format "%-26s %9s %-17s %8s %11s" unit registers clocks load_% q_change_%]
foreach row $sorted {
    set count [dict get $rows $row registers]
    if {!$count} continue
    set clocks [expr {[dict exists $row_clocks $row] ? [lsort [dict keys [dict get $row_clocks $row]]] : "-"}]
    set loads [expr {[dict exists $load_shares $row] ? [dict get $load_shares $row] : {}}]
    set changes [expr {[dict exists $change_shares $row] ? [dict get $change_shares $row] : {}}]
    lappend lines [format "%-26s %9d %-17s %8s %11s" $row $count $clocks [mean_percent $loads] [mean_percent $changes]]
}

lappend lines ""
lappend lines [format "%-26s %7s %9s" reached_by_top-level_logic cells mW]
set last_rows {{output ports} {several units} {no load}}
foreach row [concat [lsort -dictionary [lmap row [dict keys $logic_reach] {
    if {$row in $last_rows} continue
    set row
}]] [lmap row $last_rows {
    if {![dict exists $logic_reach $row]} continue
    set row
}]] {
    lassign [dict get $logic_reach $row] count watts
    lappend lines [format "%-26s %7d %9s" $row $count [milliwatts $watts]]
}

# totals against the table
if {abs($kind_sum - $table_total) > 5e-7} {
    fail "the kinds add up to [milliwatts $kind_sum] mW, the table to [milliwatts $table_total] mW"
}
if {abs($row_sum - $table_total) > 5e-7} {
    fail "the rows add up to [milliwatts $row_sum] mW, the table to [milliwatts $table_total] mW"
}

# line by line, since the log splits a long string at its buffer size and repeats a piece
foreach line $lines {
    puts $line
}
verdict
set out [open $::env(BREAKDOWN) w]
puts $out [join $lines \n]
close $out
puts "POWER BREAKDOWN PASS"
