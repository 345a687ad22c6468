# every pin of an abstract (name, layer, rectangles) against those of a released abstract
lassign $argv abstract reference

proc pins {path} {
    set in [open $path]
    set pins {}
    set size ""
    set name ""
    set layer ""
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [format "%.3f x %.3f" $width $height]
        } elseif {$name eq "" && [regexp {^PIN (\S+)$} $line -> pin]} {
            set name $pin
            dict set pins $name {}
        } elseif {$name ne "" && $line eq "END $name"} {
            dict set pins $name [lsort [dict get $pins $name]]
            set name ""
        } elseif {$name ne "" && [regexp {^LAYER (\S+) ;} $line -> layer]} {
        } elseif {$name ne "" && [regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend pins $name [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
        } elseif {$name ne "" && [regexp {^(RECT|POLYGON|VIA)} $line]} {
            error "$path: pin $name has a shape that is not read: $line"
        }
    }
    close $in
    if {$name ne ""} {
        error "$path: pin $name has no end"
    }
    if {[dict size $pins] == 0} {
        error "$path: no pin"
    }
    list $size $pins
}

lassign [pins $abstract] size pins
lassign [pins $reference] reference_size reference_pins
set faults {}
if {$size ne $reference_size} {
    lappend faults "outline $size against $reference_size"
}
set shapes 0
dict for {name shapes_of} $pins {
    if {![dict exists $reference_pins $name]} {
        lappend faults "$name is not a pin of the reference"
        continue
    }
    set expected [dict get $reference_pins $name]
    if {$shapes_of ne $expected} {
        set only [lmap shape $shapes_of {expr {$shape in $expected ? [continue] : $shape}}]
        set missing [lmap shape $expected {expr {$shape in $shapes_of ? [continue] : $shape}}]
        lappend faults "$name differs: [llength $only] shapes not in the reference ([lindex $only 0]),\
            [llength $missing] missing ([lindex $missing 0])"
    }
    incr shapes [llength $shapes_of]
}
dict for {name shapes_of} $reference_pins {
    if {![dict exists $pins $name]} {
        lappend faults "$name of the reference is missing"
    }
}

if {[llength $faults] == 0} {
    puts "PIN COMPARISON PASS: [dict size $pins] pins and $shapes shapes equal to $reference, outline $size um"
} else {
    foreach fault $faults {
        puts "FAIL: $fault"
    }
    puts "PIN COMPARISON FAIL: [llength $faults] differences from $reference"
    exit 1
}
