# run as: openroad -exit scripts/check_abstract.tcl, with ABSTRACT (the LEF), DEF (the final layout)
# and PIN_TABLE (the document whose list-table "Pins", or PIN_TABLE_TITLE, gives each port's edge and layer)
# PIN_POSITIONS, if set, names a table of the abstract's pin positions to write
set check_name "ABSTRACT CHECK"
source checks/check_results.tcl

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc inside {inner outer} {
    expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] &&
          [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

# whether the rectangles cover the region: every cell of the grid that their edges cut must lie in one
proc covered {region rects} {
    set xs [list [lindex $region 0] [lindex $region 2]]
    set ys [list [lindex $region 1] [lindex $region 3]]
    foreach rect $rects {
        lassign $rect llx lly urx ury
        foreach x [list $llx $urx] {
            if {$x > [lindex $region 0] && $x < [lindex $region 2]} { lappend xs $x }
        }
        foreach y [list $lly $ury] {
            if {$y > [lindex $region 1] && $y < [lindex $region 3]} { lappend ys $y }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set hit 0
            foreach rect $rects {
                lassign $rect llx lly urx ury
                if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

# floorplan
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
lassign $die die_llx die_lly die_urx die_ury

set keepout ""
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[[$obstruction_box getTechLayer] getName] eq "Metal5" &&
        [$obstruction_box xMax] == $die_urx && [$obstruction_box yMax] == $die_ury} {
        set keepout [box $obstruction_box]
    }
}
if {$keepout eq ""} {
    result 0 floorplan "$::env(DEF) has no Metal5 obstruction at the north-east corner of the die"
    finish
}

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                dict lappend straps $name [box $wire]
            }
        }
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend boxes [list [[$shape getTechLayer] getName] {*}[box $shape]]
        }
    }
    dict set ports [$bterm getName] $boxes
}

# abstract
if {[catch {read_lef $::env(ABSTRACT)} message]} {
    result 0 abstract "$::env(ABSTRACT) could not be read: $message"
    finish
}
set master ""
foreach lib [$db getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL" && [$found isBlock]} {
        set master $found
    }
}
if {$master eq ""} {
    result 0 abstract "$::env(ABSTRACT) has no block macro [$block getName]"
    finish
}

proc shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape isVia]} continue
            lappend shapes [list [[$shape getTechLayer] getName] {*}[box $shape]]
        }
    }
    return $shapes
}

item outline {
    set size [list 0 0 [$master getWidth] [$master getHeight]]
    lassign [$master getOrigin] origin_x origin_y
    if {$size eq $die && $origin_x == 0 && $origin_y == 0} {
        result 1 outline "[um [$master getWidth]] x [um [$master getHeight]] um, the die of the layout"
    } else {
        result 0 outline "[um [$master getWidth]] x [um [$master getHeight]] um, the die is [um $die_urx] x [um $die_ury] um"
    }
}

# keep-out: Metal1 to Metal5 obstructed up to the die corner, TopMetal1 left to the supply straps
item "keep-out" {
    set obstructions {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction isVia]} continue
        dict lappend obstructions [[$obstruction getTechLayer] getName] [box $obstruction]
    }
    set open {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {![dict exists $obstructions $layer] || ![covered $keepout [dict get $obstructions $layer]]} {
            lappend open $layer
        }
    }
    set blocked 0
    if {[dict exists $obstructions TopMetal1]} {
        foreach rect [dict get $obstructions TopMetal1] {
            if {[overlap $rect $keepout]} { incr blocked }
        }
    }
    set region "from ([um [lindex $keepout 0]], [um [lindex $keepout 1]]) to the die corner"
    if {![llength $open] && !$blocked} {
        result 1 keep-out "$region obstructed on Metal1 to Metal5, open on TopMetal1"
    } else {
        set faults {}
        if {[llength $open]} { lappend faults "not obstructed on [join $open {, }]" }
        if {$blocked} { lappend faults "TopMetal1 obstructed by [count $blocked rectangle]" }
        result 0 keep-out "$region: [join $faults {; }]"
    }
}

# supply pins: the TopMetal1 straps of the layout, no other shape
foreach {name use} {VDD POWER VSS GROUND} {
    item "supply $name" {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            error "no pin $name"
        }
        set faults {}
        if {[$mterm getSigType] ne $use} {
            lappend faults "USE [$mterm getSigType], $use expected"
        }
        set pin_shapes [shapes $mterm]
        set other [lmap shape $pin_shapes {expr {[lindex $shape 0] eq "TopMetal1" ? [continue] : $shape}}]
        if {[llength $other]} {
            lappend faults "[llength $other] shapes on [join [lsort -unique [lmap shape $other {lindex $shape 0}]] {, }]"
        }
        set rects [lmap shape $pin_shapes {lrange $shape 1 end}]
        set missing 0
        foreach strap [dict get $straps $name] {
            if {![covered $strap $rects]} { incr missing }
        }
        set stray 0
        foreach rect $rects {
            set within 0
            foreach strap [dict get $straps $name] {
                if {[inside $rect $strap]} { set within 1 }
            }
            if {!$within} { incr stray }
        }
        if {$missing} { lappend faults "[count $missing strap] of the layout not in the pin" }
        if {$stray} { lappend faults "[count $stray {pin shape}] off the straps" }
        set count [llength [dict get $straps $name]]
        if {!$count} { lappend faults "the layout has no TopMetal1 strap" }
        if {![llength $faults]} {
            result 1 "supply $name" "$count TopMetal1 straps of the layout, USE $use, no other shape"
        } else {
            result 0 "supply $name" [join $faults "; "]
        }
    }
}

# pin table of the integration notes
proc pin_table {file title} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set start -1
    foreach line $lines {
        incr start
        if {[regexp {^\.\. list-table::\s*(.*?)\s*$} $line -> found] && $found eq $title} break
    }
    if {![info exists found] || $found ne $title} {
        error "$file has no list-table $title"
    }
    set rows {}
    set row {}
    foreach line [lrange $lines $start+1 end] {
        if {[regexp {^\S} $line]} break
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            if {[llength $row]} { lappend rows $row }
            set row [list $cell]
        } elseif {[regexp {^     - ?(.*)$} $line -> cell]} {
            lappend row $cell
        } elseif {[regexp {^       (\S.*)$} $line -> more] && [llength $row]} {
            lset row end "[lindex $row end] $more"
        }
    }
    if {[llength $row]} { lappend rows $row }
    return [lrange $rows 1 end]
}

# a port name of the table as a pattern: <k> is a digit, [H:L] a bus index from L to H
proc port_pattern {name} {
    set range {}
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> name high low]} {
        set range [list $low $high]
    }
    set pattern ^[string map {<k> {\d}} [regsub -all {[\[\]\.]} $name {\\&}]]
    append pattern [expr {[llength $range] ? {\[(\d+)\]$} : {$}}]
    list $pattern $range
}

item pins {
    set rows {}
    set title [expr {[info exists ::env(PIN_TABLE_TITLE)] ? $::env(PIN_TABLE_TITLE) : "Pins"}]
    foreach row [pin_table $::env(PIN_TABLE) $title] {
        lassign $row names direction edge layer
        if {$layer eq "TopMetal1"} continue
        foreach {- name} [regexp -all -inline {``([^`]+)``} $names] {
            lappend rows [list {*}[port_pattern $name] $name $direction [lindex [split $edge ", "] 0] \
                [string match "*below the keep-out*" $edge] $layer]
        }
    }
    if {![llength $rows]} {
        error "the pin table lists no signal port"
    }

    set faults {}
    set seen {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set matched {}
        foreach row $rows {
            lassign $row pattern range label
            if {[regexp [lindex $row 0] $name -> index]} {
                if {[llength $range] && ($index < [lindex $range 0] || $index > [lindex $range 1])} continue
                lappend matched $row
                dict lappend seen $label $name
            }
        }
        if {[llength $matched] != 1} {
            lappend faults "$name matches [llength $matched] rows of the pin table"
            continue
        }
        lassign [lindex $matched 0] pattern range label direction edge below layer
        set expected [dict get {in INPUT out OUTPUT inout INOUT} $direction]
        if {[$mterm getIoType] ne $expected} {
            lappend faults "$name is [$mterm getIoType], $direction expected"
        }
        set pin_shapes [shapes $mterm]
        if {![llength $pin_shapes]} {
            lappend faults "$name has no shape"
            continue
        }
        set at {}
        foreach shape $pin_shapes {
            lassign $shape shape_layer llx lly urx ury
            if {$shape_layer ne $layer} {
                lappend faults "$name on $shape_layer, $layer expected"
            }
            if {$llx <= $die_llx} { lappend at west }
            if {$urx >= $die_urx} { lappend at east }
            if {$lly <= $die_lly} { lappend at south }
            if {$ury >= $die_ury} { lappend at north }
            if {$below && $ury > [lindex $keepout 1]} {
                lappend faults "$name beside the keep-out"
            }
        }
        set at [lsort -unique $at]
        if {$at ne [list $edge]} {
            lappend faults "$name on the [expr {[llength $at] ? [join $at { and }] : {no}}] edge, $edge expected"
        }
        if {![dict exists $ports $name]} {
            lappend faults "$name is no port of the layout"
        } elseif {[lsort [dict get $ports $name]] ne [lsort $pin_shapes]} {
            lappend faults "$name lies elsewhere than in the layout"
        }
    }
    foreach row $rows {
        lassign $row pattern range label
        if {![dict exists $seen $label]} {
            lappend faults "no pin for $label"
        } elseif {[llength $range]} {
            lassign $range low high
            set buses {}
            foreach name [dict get $seen $label] {
                regexp {^(.*)\[(\d+)\]$} $name -> bus index
                dict lappend buses $bus $index
            }
            set wanted {}
            for {set index $low} {$index <= $high} {incr index} {
                lappend wanted $index
            }
            dict for {bus indices} $buses {
                if {[lsort -integer $indices] ne $wanted} {
                    lappend faults "$bus has bits [join [lsort -integer $indices] {, }], $low to $high expected"
                }
            }
        }
    }
    foreach name [dict keys $ports] {
        if {[$master findMTerm $name] eq "NULL"} {
            lappend faults "port $name of the layout has no pin"
        }
    }
    if {![llength $faults]} {
        result 1 pins "[dict size $ports] signal pins on the edge and layer of the pin table, where the layout has them"
    } else {
        set shown [lrange $faults 0 5]
        if {[llength $faults] > 6} { lappend shown "[expr {[llength $faults] - 6}] more" }
        result 0 pins [join $shown "; "]
    }
}

# pin positions for the integration notes, along each edge from the die's south-west corner
if {[info exists ::env(PIN_POSITIONS)]} {
    item "pin positions" {
        set groups {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            regsub {\[\d+\]$} [$mterm getName] {} group
            foreach shape [shapes $mterm] {
                lassign $shape layer llx lly urx ury
                if {$llx <= $die_llx} {
                    set edge west
                } elseif {$urx >= $die_urx} {
                    set edge east
                } elseif {$lly <= $die_lly} {
                    set edge south
                } else {
                    set edge north
                }
                set along [expr {$edge in {west east} ? ($lly + $ury) / 2.0 : ($llx + $urx) / 2.0}]
                dict lappend groups [list $group $edge $layer] [list [$mterm getName] $along]
            }
        }
        set rows {}
        dict for {key pins} $groups {
            set places [lmap pin $pins {lindex $pin 1}]
            lappend rows [list {*}$key [llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]] \
                [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
        }
        set rows [lsort -command {apply {{a b} {
            set edges {west 0 south 1 east 2 north 3}
            set by [expr {[dict get $edges [lindex $a 1]] - [dict get $edges [lindex $b 1]]}]
            expr {$by ? $by : ([lindex $a 4] < [lindex $b 4] ? -1 : [lindex $a 4] > [lindex $b 4])}
        }}} $rows]

        set channel [open $::env(PIN_POSITIONS) w]
        puts $channel ".. written by scripts/check_abstract.tcl (make $::env(HANDOFF_TARGET)) from the abstract of the layout of $::env(LAYOUT_COMMIT)"
        puts $channel ""
        puts $channel [format "The abstract is %s x %s um, and the keep-out runs from (%s, %s) um to the die corner.\
            Pin positions are the centres of the pin shapes, in um along the edge from the south-west corner\
            of the die (y on the west and east edges, x on the south edge)." \
            [um [$master getWidth]] [um [$master getHeight]] [um [lindex $keepout 0]] [um [lindex $keepout 1]]]
        puts $channel ""
        puts $channel ".. list-table:: pin positions, layout of $::env(LAYOUT_COMMIT)"
        puts $channel "   :header-rows: 1"
        puts $channel ""
        foreach heading {ports edge layer pins "from (um)" "to (um)"} {
            puts $channel [expr {$heading eq "ports" ? "   * - $heading" : "     - $heading"}]
        }
        foreach row $rows {
            lassign $row group edge layer count first last
            puts $channel "   * - ``$group``"
            foreach cell [list $edge $layer $count [um $first] [um $last]] {
                puts $channel "     - $cell"
            }
        }
        close $channel
        result 1 "pin positions" "[llength $rows] port groups written to $::env(PIN_POSITIONS)"
    }
}

finish
