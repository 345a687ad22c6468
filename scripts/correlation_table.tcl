set stages {placed global_route routed}
set variants $::env(CORRELATION_VARIANTS)
set out [open $::env(CORRELATION_TABLE) w]

proc read_rows {file} {
    set rows {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lappend rows [split $line \t]
    }
    close $in
    return $rows
}

proc stage_slacks {dir stage} {
    set slacks [dict create]
    foreach row [read_rows $dir/$stage.tsv] {
        lassign $row role scene pin slack
        dict set slacks "$role $scene $pin" $slack
    }
    return $slacks
}

foreach {label dir} $variants {
    foreach stage [concat $stages signoff] {
        set slack($label,$stage) [stage_slacks $dir $stage]
    }
}
set first_dir [lindex $variants 1]
set rows [read_rows $first_dir/signoff.tsv]

# slack per end, ns: each variant's stages, then sign-off recomputed and as reported
set header [list check end]
foreach {label dir} $variants {
    foreach stage $stages {
        lappend header $label/$stage
    }
}
lappend header signoff reported
puts $out [join $header \t]
foreach row $rows {
    lassign $row role scene pin signoff reported
    set line [list "$role $scene" $pin]
    foreach {label dir} $variants {
        foreach stage $stages {
            lappend line [dict get $slack($label,$stage) "$role $scene $pin"]
        }
    }
    lappend line $signoff [format %.4f $reported]
    puts $out [join $line \t]
}

# the gap to sign-off per check and stage: most optimistic, mean and most pessimistic, ns
puts $out ""
puts $out [join {variant stage check ends most_optimistic mean most_pessimistic} \t]
foreach {label dir} $variants {
    foreach stage [concat $stages signoff] {
        set gaps [dict create]
        foreach row $rows {
            lassign $row role scene pin signoff
            set value [dict get $slack($label,$stage) "$role $scene $pin"]
            if {$value eq "-" || $signoff eq "-"} continue
            dict lappend gaps "$role $scene" [expr {$value - $signoff}]
        }
        dict for {check values} $gaps {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [join [list $label $stage $check [llength $values] [format %.4f [tcl::mathfunc::max {*}$values]] \
                [format %.4f $mean] [format %.4f [tcl::mathfunc::min {*}$values]]] \t]
        }
    }
}
close $out
