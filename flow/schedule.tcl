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
