# clock pins of the skew schedule for one clock: sram (every SRAM port), read_data (registers
# behind the SRAM outputs) and free (every other register)
proc schedule_groups {clock} {
    set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
    set sram {}
    foreach pin [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"] {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend sram $pin
        }
    }
    set behind_sram {}
    foreach pin [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only] {
        dict set behind_sram [get_full_name [get_cells -of_objects $pin]] 1
    }
    set groups [dict create sram $sram read_data {} free {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
        set group [expr {[dict exists $behind_sram [get_full_name $cell]] ? "read_data" : "free"}]
        dict lappend groups $group $pin
    }
    return $groups
}

# late arrival of the rising clock edge at a pin, derates included, in ns
# with several scenes loaded the scene must be named
proc pin_latency {pin {scene ""}} {
    if {$scene eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock edge at [get_full_name $pin] in scene $scene"
    }
    return $late
}

# count, mean, least and most latency over the pins
proc latency_spread {pins {scene ""}} {
    if {![llength $pins]} {
        return [list 0 0.0 0.0 0.0]
    }
    set values [lmap pin $pins {pin_latency $pin $scene}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# centre of a pin, in um
proc pin_location {pin} {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# rows of the schedule table: clock, group, pin, slow and fast offsets from L in ns, and the reason
proc schedule_rows {} {
    if {[info exists ::schedule_table_rows]} {
        return $::schedule_table_rows
    }
    set rows {}
    set in [open $::env(SCHEDULE_TABLE)]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $line -> clock group pin slow fast reason]
            || ![string is double -strict $slow] || ![string is double -strict $fast]} {
            close $in
            error "$::env(SCHEDULE_TABLE): unreadable row: $line"
        }
        lappend rows [list $clock $group $pin $slow $fast $reason]
    }
    close $in
    set ::schedule_table_rows $rows
}

# the row that sets a pin's target: of the rows of its group, one that names the pin wins over one whose
# pin pattern matches it, and that over one for any pin; a row of its clock wins over one for any clock,
# and the first of equals
proc schedule_row_of {clock group pin} {
    set best ""
    set best_score 0
    foreach row [schedule_rows] {
        lassign $row row_clock row_group row_pin
        if {$row_group ne $group || ($row_clock ne $clock && $row_clock ne "*")} continue
        if {$row_pin eq $pin} {
            set score 6
        } elseif {$row_pin ne "*" && [string match $row_pin $pin]} {
            set score 4
        } elseif {$row_pin eq "*"} {
            set score 2
        } else {
            continue
        }
        if {$row_clock eq $clock} {
            incr score
        }
        if {$score > $best_score} {
            set best $row
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "$::env(SCHEDULE_TABLE) has no target for $group pin $pin of $clock"
    }
    return $best
}

# the value that a set of targets shares, or their mean where they differ; a shared value is kept as it
# is, so that equal targets aim and report exactly as a single one
proc shared_or_mean {values} {
    if {[llength [lsort -unique -real $values]] == 1} {
        return [lindex $values 0]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# target of a pin as an offset from L at a corner (slow or fast), as the table writes it
proc schedule_offset {clock group pin corner} {
    lindex [schedule_row_of $clock $group $pin] [dict get {slow 3 fast 4} $corner]
}
