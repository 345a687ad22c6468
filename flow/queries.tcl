# hierarchical names come flat with '.' or '/' between levels, and may carry escapes
proc plain_name {object} {
    string map {\\ "" / .} [$object getName]
}

# the SRAMs by role: carrier K, generator G, delay
proc sram_roles {block} {
    set roles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[regexp {g_carrier\W*(\d+)\W*\.u_buffer\.} $name -> index]} {
            dict set roles carrier$index $inst
        } elseif {[regexp {g_generator\W*(\d+)\W*\.u_pulse_gen\.} $name -> index]} {
            dict set roles generator$index $inst
        } elseif {[string match *u_delay_line.* $name]} {
            dict set roles delay $inst
        } else {
            error "macro $name has no place in the floorplan"
        }
    }
    return $roles
}

proc micron {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# registers count at the area of the scan flop that replaces them
proc cell_area {inst} {
    set master [$inst getMaster]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# the rows of one kind (macro or pin) of the released layout's table that FLOORPLAN_TABLE names
proc floorplan_table {kind} {
    set table [open $::env(FLOORPLAN_TABLE)]
    set rows {}
    while {[gets $table line] >= 0} {
        if {[lindex $line 0] eq $kind} {
            lappend rows [lrange $line 1 end]
        }
    }
    close $table
    return $rows
}
