# New cells go where fill stood: the fill within 12 um and one row of each is taken out, and written
# to log where one is given.
proc clear_fill {cells log} {
    set block [ord::get_db_block]
    set reach [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        foreach filler [$block getInsts] {
            if {![string match sg13g2_fill_* [[$filler getMaster] getName]]} continue
            lassign [$filler getLocation] fx fy
            if {abs($fx - $x) <= $reach && abs($fy - $y) <= $row_height} {
                if {$log ne ""} {
                    puts $log "removed [$filler getName] [[$filler getMaster] getName] (fill around [$inst getName])"
                }
                odb::dbInst_destroy $filler
            }
        }
    }
}

# the given cells legalized with every other placed cell locked, then fill put back under its own prefix
proc legalize_among_locked {cells fill_prefix} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
}
