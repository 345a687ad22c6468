# buffer trees of a designed shape for nets with many loads: the loads are split by location into
# groups of at most eight, each driven from its centre, level by level up to the root
proc split_loads {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set first [expr {$groups / 2}]
    set cut [expr {round(double([llength $loads]) * $first / $groups)}]
    concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $first] \
        [split_loads [lrange $loads $cut end] [expr {$groups - $first}]]
}

proc pin_load {pin} {
    global dbu
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc feeds_logic {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [get_lib_cells [[[$iterm getInst] getMaster] getName]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                return 1
            }
        }
    }
    return 0
}

# every load behind the buffers and inverter pairs on a net goes back onto the net, and that cone is
# removed; a load behind an odd number of inverters is an error
proc remove_buffer_cone {root} {
    set cone {}
    set sinks {}
    set nets [list $root 0]
    while {[llength $nets]} {
        lassign $nets net inverted
        set nets [lrange $nets 2 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_lib_cells [[$inst getMaster] getName]]
            # an inverter in true polarity that feeds logic, such as a clock gate held open in reset,
            # is a load of the net and not a stage of its buffering
            if {!$inverted && [get_property $cell is_inverter] && [feeds_logic $inst]} {
                lappend sinks $iterm
                continue
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend cone $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]
                    }
                }
            } elseif {$inverted} {
                error "[$inst getName] takes [$root getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $cone {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

# the tree under a net, from the loads up; returns its buffers, named after the prefix and level
proc build_load_tree {net prefix leaf_cell upper_cell} {
    set fanout 8
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {pin_load $pin}]
    set level 0
    set buffers {}
    while {[llength $loads] > $fanout} {
        incr level
        set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
        set next {}
        set index 0
        foreach group [split_loads $loads $groups] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name ${prefix}_${level}_$index
            set buffer [insert_buffer -buffer_cell [expr {$level == 1 ? $leaf_cell : $upper_cell}] \
                -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] -buffer_name $name -net_name $name]
            lappend next [pin_load [get_pins -of_objects $buffer -filter "direction == input"]]
            lappend buffers $buffer
            incr index
        }
        puts "place: $prefix level $level, $groups buffers"
        set loads $next
    }
    return $buffers
}
