# run as: openroad -exit scripts/sync_arrival.tcl, with CORNER (slow or fast), RESULTS_DIR and ARRIVALS
# A register's change counts from its launching edge with the launching latency and path late, through an
# asynchronous clear where it is launched by one, less the receiving clock's early latency, so both clocks
# are referred to their roots as in simulation. A reset port counts from the port. The table script judges.
set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set arrivals_file $::env(ARRIVALS)

source scripts/corner_layout.tcl
read_corner_layout $results $corner
read_corner_parasitics $results $corner [file rootname $arrivals_file].spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# the kind of a synchronizer, from its instance name
proc sync_kind {sync} {
    switch -regexp -- $sync {
        {_gray\[\d+\]\.u_sync$} { return gray }
        {\.u_sync_enable$} { return enable }
        {\.u_sync_(request|acknowledge|report_request|report_acknowledge)$} { return toggle }
        {\.u_sync_armed$} { return level }
        {^u_reset_sync_[a-z_]+$} { return reset }
    }
    return ""
}

# the paths of a vertex at one min or max, as {clock edge start arrival}; edge is ^ or v of the launching clock,
# start the start pin, and a path without a launching clock has clock "-"
proc vertex_paths {vertex min_max} {
    set found {}
    foreach rf {rise fall} {
        set iterator [$vertex path_iterator $rf $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [$path tag]
            if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock edge]} {
                set clock -
                set edge -
            }
            lappend found [list $clock $edge [$path start_path] [$path arrival] $path]
        }
        $iterator finish
    }
    return $found
}

# the rising-edge arrival of a clock pin at min or max: {clock arrival}
proc clock_arrival {pin min_max} {
    set best {}
    foreach found [vertex_paths [lindex [$pin vertices] 0] $min_max] {
        lassign $found clock edge start arrival
        if {$edge ne "^"} continue
        if {$best eq "" || ($min_max eq "max" ? $arrival > [lindex $best 1] : $arrival < [lindex $best 1])} {
            set best [list $clock $arrival]
        }
    }
    return $best
}

# the clock pin of a register of the kit, CLK; empty where the instance has none
proc instance_clock_pin {instance} {
    set iterator [$instance pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[string match */CLK [get_full_name $pin]]} {
            set found $pin
        }
    }
    $iterator finish
    return $found
}

# the latest arrival of each launching clock or reset port at a first stage's D pin, as
# {launch {value start launch_latency path via}}; value is the arrival as the header defines it, and via is clear
# where the path runs through an asynchronous clear or preset, data otherwise. A path with no launching clock, or
# launched by a falling edge, is given with value "-".
proc latest_arrivals {vertex capture_early} {
    set latest {}
    foreach found [vertex_paths $vertex max] {
        lassign $found clock edge start arrival path
        set start_pin [$start pin]
        set start_name [get_full_name $start_pin]
        if {$clock eq "-" || $edge ne "^"} {
            dict set latest "$clock$edge:$start_name" [list - $start_name 0 0 -]
            continue
        }
        set via data
        foreach pin [$path pins] {
            if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
                set via clear
            }
        }
        if {[$start_pin is_top_level_port]} {
            set launch port:$start_name
            set launch_latency 0.0
            set value [expr {$arrival - [$start arrival]}]
            set data_path $value
        } else {
            set launch $clock
            set launch_clock_pin [instance_clock_pin [$start_pin instance]]
            if {$launch_clock_pin eq ""} {
                dict set latest "$clock:$start_name" [list - $start_name 0 0 -]
                continue
            }
            set launch_latency [lindex [clock_arrival $launch_clock_pin max] 1]
            set data_path [expr {$arrival - $launch_latency}]
            set value [expr {$arrival - $capture_early}]
        }
        if {![dict exists $latest $launch] || $value > [lindex [dict get $latest $launch] 0]} {
            dict set latest $launch [list $value $start_name $launch_latency $data_path $via]
        }
    }
    return $latest
}

# the earliest arrival of each launching clock at a first stage's D pin, the receiving latency taken late; a
# reset port has no early path, since its hold check is false
proc earliest_arrivals {vertex capture_late} {
    set earliest {}
    foreach found [vertex_paths $vertex min] {
        lassign $found clock edge start arrival path
        if {$clock eq "-" || $edge ne "^" || [[$start pin] is_top_level_port]} continue
        set value [expr {$arrival - $capture_late}]
        if {![dict exists $earliest $clock] || $value < [dict get $earliest $clock]} {
            dict set earliest $clock $value
        }
    }
    return $earliest
}

# the first stages, each with its synchronizer, kind, D pin and clock pin; a stage whose kind or pins are not
# found is kept with an empty kind, and the table fails on it
set first_stages {}
foreach instance [get_cells -hierarchical *.stage1*] {
    set name [get_full_name $instance]
    if {![regexp {^(.*)\.stage1\$} $name -> sync]} continue
    set d_pin [lsearch -inline -all -glob [lmap pin [get_pins -of_objects $instance] {get_full_name $pin}] */D]
    set clock_pin [instance_clock_pin $instance]
    set kind [sync_kind $sync]
    if {[llength $d_pin] != 1 || $clock_pin eq ""} {
        set kind ""
    }
    lappend first_stages [list $name $sync $kind [get_pins -quiet $d_pin] $clock_pin]
}

# the data paths alone first, then with the preset and clear arcs, which OpenSTA leaves out by default
report_wns > /dev/null
set functional {}
foreach stage $first_stages {
    lassign $stage name sync kind d_pin clock_pin
    if {$kind eq ""} continue
    lassign [clock_arrival $clock_pin min] receiving capture_early
    if {$receiving eq ""} continue
    dict set functional $name [latest_arrivals [lindex [$d_pin vertices] 0] $capture_early]
}
sta::set_preset_clr_arcs_enabled 1
report_wns > /dev/null

set out [open $arrivals_file w]
puts $out "# sync_arrival $corner: the arrival at every synchronizer first stage of $results/final.def, func mode,\
    parasitics extracted, derates of the functional constraints, preset and clear arcs enabled"
puts $out "# launch: the launching clock, or port:NAME for a reset port; arrival = launching edge + launching latency +\
    path - receiving latency (early), from a port the path alone; via: clear where the latest path runs through an\
    asynchronous clear or preset; data_arrival: the latest arrival with the preset and clear arcs left out; earliest:\
    launching edge + early latency and path - receiving latency (late); setup: the first stage's, on its timed path;\
    hold: the second stage's, the same cell"
puts $out [join {line first_stage kind receiving period_ns launch start launch_latency_ns path_ns capture_latency_ns\
    arrival_ns via data_arrival_ns earliest_ns setup_ns hold_ns} \t]

foreach stage $first_stages {
    lassign $stage name sync kind d_pin clock_pin
    if {$kind eq ""} {
        puts $out [join [list unknown $name] \t]
        continue
    }
    lassign [clock_arrival $clock_pin min] receiving capture_early
    lassign [clock_arrival $clock_pin max] receiving_late capture_late
    if {$receiving eq "" || $receiving ne $receiving_late} {
        puts $out [join [list unclocked $name] \t]
        continue
    }
    set period [get_property [get_clocks $receiving] period]

    # setup of the first stage from its timed path, and hold of the second stage, the same cell behind it
    set setup -
    set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 1]
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
        set setup [ns [[lindex $ends 0] margin]]
    }
    set hold -
    set second [lsearch -inline -all -glob [lmap pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $sync.stage2*]] \
        {get_full_name $pin}] */D]
    if {[llength $second] == 1} {
        set ends [find_timing_paths -to [get_pins $second] -path_delay min -group_path_count 1]
        if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
            set hold [ns [[lindex $ends 0] margin]]
        }
    }

    set vertex [lindex [$d_pin vertices] 0]
    set latest [latest_arrivals $vertex $capture_early]
    set earliest [earliest_arrivals $vertex $capture_late]
    if {![dict size $latest]} {
        puts $out [join [list nopath $name $kind $receiving] \t]
        continue
    }
    dict for {launch found} $latest {
        lassign $found value start_name launch_latency data_path via
        if {$value eq "-"} {
            puts $out [join [list untimed $name $kind $receiving $launch $start_name] \t]
            continue
        }
        set data_arrival -
        if {[dict exists $functional $name $launch]} {
            set data_arrival [ns [lindex [dict get $functional $name $launch] 0]]
        }
        set early -
        if {[dict exists $earliest $launch]} {
            set early [ns [dict get $earliest $launch]]
        }
        set capture -
        if {![string match port:* $launch]} {
            set capture [ns $capture_early]
        }
        puts $out [join [list stage $name $kind $receiving [format %.3f $period] $launch $start_name [ns $launch_latency] \
            [ns $data_path] $capture [ns $value] $via $data_arrival $early $setup $hold] \t]
    }
}
puts $out [join [list end [llength $first_stages]] \t]
close $out
puts "sync_arrival $corner: [llength $first_stages] first stages written to $arrivals_file"
