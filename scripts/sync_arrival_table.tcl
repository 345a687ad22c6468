# run as: tclsh scripts/sync_arrival_table.tcl CONFIGURATION FIGURES_CSV SLOW_TABLE FAST_TABLE EXPECTED_FIRST_STAGES OUTPUT
# judges both corner tables of scripts/sync_arrival.tcl against the configuration's figure and aperture
package require csv

lassign $argv configuration figures_file slow_file fast_file expected output_file
set columns {line first_stage kind receiving period_ns launch start launch_latency_ns path_ns capture_latency_ns
    arrival_ns via data_arrival_ns earliest_ns setup_ns hold_ns}
set corners {slow fast}
set failures {}
set line_faults {}
set report {}

proc fail {reason} {
    lappend ::failures $reason
}

# first ten faulty lines per table
proc line_fault {corner reason} {
    dict incr ::line_faults $corner
    if {[dict get $::line_faults $corner] <= 10} {
        fail $reason
    }
}

proc number {value} {
    expr {[string is double -strict $value] && [string trim $value] eq $value}
}

# aligned columns, header first
proc table {rows} {
    set widths {}
    foreach row $rows {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    foreach row $rows {
        set line {}
        foreach cell $row width $widths {
            append line [format "%-*s  " $width $cell]
        }
        lappend ::report [string trimright $line]
    }
}

if {[llength $argv] != 6} {
    puts "SYNC ARRIVAL FAIL: expected 6 arguments, got [llength $argv]: $argv"
    exit 1
}

# figure and aperture
set release -
set figure -
set aperture -
set stated_periods {}
if {![file readable $figures_file]} {
    fail "no figures file $figures_file"
} else {
    set in [open $figures_file]
    set rows [lmap line [split [string trim [read $in]] \n] {csv::split [string trimright $line \r]}]
    close $in
    set header [lindex $rows 0]
    set found {}
    foreach name {configuration release {receiving clocks} figure_ns aperture_ns} {
        lappend found [lsearch -exact $header $name]
    }
    lassign $found configuration_column release_column clocks_column figure_column aperture_column
    set matches [lsearch -all -inline -exact -index $configuration_column [lrange $rows 1 end] $configuration]
    if {-1 in $found} {
        fail "$figures_file lacks a column of: configuration, release, receiving clocks, figure_ns, aperture_ns"
    } elseif {[llength $matches] != 1} {
        fail "[llength $matches] rows for configuration $configuration in $figures_file, 1 expected"
    } else {
        set row [lindex $matches 0]
        set release [lindex $row $release_column]
        set figure [lindex $row $figure_column]
        set aperture [lindex $row $aperture_column]
        if {![number $figure] || ![number $aperture]} {
            fail "figure '$figure' or aperture '$aperture' of $configuration does not parse"
            set figure -
            set aperture -
        }
        foreach item [split [lindex $row $clocks_column] ,] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+ns\s*$} $item -> clock period] && [number $period]} {
                dict set stated_periods $clock $period
            } else {
                fail "receiving clock '[string trim $item]' of $configuration does not parse"
            }
        }
    }
}
if {![number $expected]} {
    fail "expected first stages '$expected' is not a number"
}

# corner tables
set stages {}
set first_stages {}
set periods {}
foreach corner $corners file [list $slow_file $fast_file] {
    dict set first_stages $corner {}
    if {![file readable $file]} {
        fail "no $corner table $file"
        continue
    }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set header_seen 0
    set end {}
    set number 0
    foreach line $lines {
        incr number
        set fields [split $line \t]
        set where "$corner table line $number"
        if {$end ne ""} {
            line_fault $corner "$where follows the end line: $line"
            continue
        }
        switch -glob -- [lindex $fields 0] {
            #* { continue }
            line {
                if {[join $fields " "] ne [join $columns " "]} {
                    line_fault $corner "$where: header differs from [join $columns { }]: $line"
                }
                set header_seen 1
                continue
            }
            end {
                if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} {
                    line_fault $corner "$where: end line does not parse: $line"
                    set end -
                } else {
                    set end [lindex $fields 1]
                }
                continue
            }
            stage {}
            default {
                line_fault $corner "$where: line of kind '[lindex $fields 0]': $line"
                continue
            }
        }
        if {!$header_seen} {
            line_fault $corner "$where: stage line before the header: $line"
        }
        dict set first_stages $corner [lindex $fields 1] 1
        if {[llength $fields] != 16} {
            line_fault $corner "$where: [llength $fields] fields, 16 expected: $line"
            continue
        }
        lassign $fields - first_stage kind receiving period launch start launch_latency path capture arrival via \
            data_arrival earliest setup hold
        set port [string match port:* $launch]
        set problems {}
        foreach name {period launch_latency path arrival} {
            if {![number [set $name]]} {
                lappend problems $name
            }
        }
        foreach name {capture earliest} {
            if {![number [set $name]] && !($port && [set $name] eq "-")} {
                lappend problems $name
            }
        }
        foreach name {data_arrival setup hold} {
            if {![number [set $name]] && [set $name] ne "-"} {
                lappend problems $name
            }
        }
        if {$kind ni {gray enable toggle level reset}} {
            lappend problems kind
        }
        if {$via ni {data clear}} {
            lappend problems via
        }
        if {[llength $problems]} {
            line_fault $corner "$where: [join $problems {, }] does not parse: $line"
            continue
        }
        if {[dict exists $stages $corner $first_stage $launch]} {
            line_fault $corner "$where: $first_stage from $launch twice"
        }
        if {$setup eq "-"} {
            fail "no timed path: $first_stage at $corner has no setup"
        }
        if {$hold eq "-"} {
            fail "no hold check: the second stage of $first_stage at $corner has none"
        }
        if {[dict exists $periods $receiving] && [dict get $periods $receiving] != $period} {
            line_fault $corner "$where: $receiving at $period ns, [dict get $periods $receiving] ns elsewhere"
        }
        dict set periods $receiving $period
        dict set stages $corner $first_stage $launch [dict create kind $kind receiving $receiving period $period \
            start $start launch_latency $launch_latency path $path capture $capture arrival $arrival via $via \
            data_arrival $data_arrival earliest $earliest setup $setup hold $hold]
    }
    if {[dict exists $line_faults $corner] && [dict get $line_faults $corner] > 10} {
        fail "$corner table: [expr {[dict get $line_faults $corner] - 10}] more faulty lines"
    }
    if {!$header_seen} {
        fail "$corner table $file has no header line"
    }
    set count [dict size [dict get $first_stages $corner]]
    if {$end eq ""} {
        fail "$corner table $file has no end line"
    } elseif {$end ne "-" && $end != $count} {
        fail "$corner table: $count first stages, the end line says $end"
    }
    if {[number $expected] && $count != $expected} {
        fail "$corner table: $count first stages, $expected expected"
    }
}
foreach corner $corners other [lreverse $corners] {
    set missing [lmap name [dict keys [dict get $first_stages $corner]] {
        if {[dict exists $first_stages $other $name]} continue
        set name
    }]
    if {[llength $missing] && [dict size [dict get $first_stages $other]]} {
        fail "[llength $missing] first stages at $corner and not at $other: [join [lrange $missing 0 4] {, }]"
    }
}

lappend report "sync arrival of $configuration, release $release: figure $figure ns, aperture $aperture ns"
lappend report ""
if {$figure eq "-"} {
    set window -
} else {
    set window [format %.3f [expr {$figure + $aperture}]]
}

# first stages against the figure
set worst {}
set members {}
set clocks {}
set gray {}
dict for {corner by_stage} $stages {
    dict for {first_stage by_launch} $by_stage {
        regsub {\.stage1\$.*$} $first_stage {} sync
        regsub -all {\[\d+\]} $sync {[*]} crossing
        dict for {launch found} $by_launch {
            dict with found {}
            set key [list $crossing $launch $receiving $corner]
            dict set members $key $first_stage 1
            if {![dict exists $worst $key] || $arrival > [dict get $worst $key arrival]} {
                dict set worst $key [dict replace $found sync $sync]
            }
            if {![dict exists $clocks $receiving]} {
                dict set clocks $receiving [dict create setup - hold - distance -]
            }
            set clock [dict get $clocks $receiving]
            if {[number $setup] && ([dict get $clock setup] eq "-" || $setup > [dict get $clock setup])} {
                dict set clock setup $setup
            }
            if {[number $hold] && ([dict get $clock hold] eq "-" || $hold > [dict get $clock hold])} {
                dict set clock hold $hold
            }
            if {[number $earliest] && [number $hold]} {
                set distance [format %.3f [expr {$earliest - $hold}]]
                if {[dict get $clock distance] eq "-" || $distance < [dict get $clock distance]} {
                    dict set clock distance $distance
                }
            }
            dict set clocks $receiving $clock
            if {$kind eq "gray"} {
                dict set gray [list $launch $receiving] 1
            }
            if {$figure ne "-" && $arrival > $figure} {
                fail "arrival above the figure: $first_stage from $launch at $corner, $arrival ns against $figure ns"
            }
            if {$aperture ne "-" && [number $setup] && $setup > $aperture} {
                fail "setup above the aperture: $first_stage at $corner, $setup ns against $aperture ns"
            }
            if {[number $hold] && $hold > 0} {
                fail "hold above zero: the second stage of $first_stage at $corner, $hold ns"
            }
            if {[number $earliest] && [number $hold] && $earliest < $hold} {
                fail "earliest below the hold: $first_stage from $launch at $corner, $earliest ns against $hold ns"
            }
        }
    }
}

# worst arrival per crossing
set rows [list {crossing launch receiving corner stages "worst first stage" start "launch latency" path "capture latency"
    arrival via "data arrival" earliest figure margin}]
foreach crossing [lsort -index 0 [lsort -index 1 [lsort -unique [lmap key [dict keys $worst] {lrange $key 0 2}]]]] {
    foreach corner $corners {
        set key [linsert $crossing end $corner]
        if {![dict exists $worst $key]} continue
        dict with worst $key {}
        set margin -
        if {$figure ne "-"} {
            set margin [format %.3f [expr {$figure - $arrival}]]
        }
        lappend rows [concat $crossing [list $corner [dict size [dict get $members $key]] $sync $start $launch_latency \
            $path $capture $arrival $via $data_arrival $earliest $figure $margin]]
    }
}
table $rows
lappend report ""

# extra cycle per receiving clock
set rows [list {receiving period stated "largest setup" "largest hold" "earliest above hold" "figure + aperture" verdict}]
foreach receiving [lsort [dict keys $clocks]] {
    set period [dict get $periods $receiving]
    set stated -
    set problems {}
    if {[dict exists $stated_periods $receiving]} {
        set stated [dict get $stated_periods $receiving]
        if {abs($stated - $period) > 0.0005} {
            lappend problems "period stated as $stated ns"
            fail "$receiving: $period ns in the tables, $stated ns in $figures_file"
        }
    } elseif {$figure ne "-"} {
        lappend problems "not stated"
        fail "$receiving receives first stages but is not among the receiving clocks of $configuration in $figures_file"
    }
    dict with clocks $receiving {
        if {$window eq "-"} {
            lappend problems "no figure"
        } elseif {$window >= $period} {
            lappend problems "window not below the period"
            fail "figure plus aperture not below the period of $receiving: $window ns against $period ns, the single extra cycle does not hold"
        }
        if {$setup eq "-" || ($aperture ne "-" && $setup > $aperture)} {
            lappend problems "setup"
        }
        if {$hold eq "-" || $hold > 0} {
            lappend problems "hold"
        }
        if {$distance ne "-" && $distance < 0} {
            lappend problems "earliest"
        }
        lappend rows [list $receiving $period $stated $setup $hold $distance $window \
            [expr {[llength $problems] ? "fail: [join $problems {, }]" : "pass"}]]
    }
}
foreach receiving [dict keys $stated_periods] {
    if {![dict exists $clocks $receiving] && [dict size $stages]} {
        fail "$receiving is a receiving clock of $configuration in $figures_file, but no first stage receives it"
    }
}
table $rows
lappend report ""

# gray pointers against launching periods
foreach pair [lsort [dict keys $gray]] {
    lassign $pair launch receiving
    if {![dict exists $periods $launch]} {
        lappend report "gray $launch to $receiving: launching period unknown, fail"
        fail "gray pointers from $launch to $receiving: the period of $launch is unknown, no first stage receives it"
    } elseif {$window eq "-"} {
        lappend report "gray $launch to $receiving: no figure, fail"
    } elseif {$window >= [dict get $periods $launch]} {
        lappend report "gray $launch to $receiving: figure + aperture $window ns, launching period [dict get $periods $launch] ns, fail"
        fail "gray pointers from $launch to $receiving: figure plus aperture $window ns not below the launching period\
            [dict get $periods $launch] ns, bits of one pointer may arrive out of order"
    } else {
        lappend report "gray $launch to $receiving: figure + aperture $window ns, launching period [dict get $periods $launch] ns, pass"
    }
}
if {![dict size $gray]} {
    lappend report "gray: no gray first stage"
    if {[dict size $stages]} {
        fail "no gray first stage in the tables"
    }
}
lappend report ""

# verdict
if {[llength $failures]} {
    foreach reason $failures {
        lappend report "SYNC ARRIVAL FAIL: $reason"
    }
} else {
    set largest [lindex [lsort -real -decreasing [lmap {key found} $worst {dict get $found arrival}]] 0]
    lappend report "SYNC ARRIVAL PASS: $configuration, $expected first stages at slow and fast, latest arrival $largest ns\
        within the figure of $figure ns, figure + aperture $window ns below every receiving and launching period"
}
set out [open $output_file w]
puts $out [join $report \n]
close $out
puts [join $report \n]
exit [expr {[llength $failures] > 0}]
