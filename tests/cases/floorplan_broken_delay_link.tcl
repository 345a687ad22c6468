# writes a copy of a routed DEF with two chain links through hold delay cells broken: a flop is
# spliced in after the first delay cell, and the second delay cell's output is moved to an open net
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]

# listed flops in chain order
set chains {}
set stream [open $::env(SCAN_CHAIN_LIST)]
set chain ""
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain ne "" && [string trim $line] ne ""} {
        dict lappend chains $chain [$block findInst [string trim $line]]
    }
}
close $stream

# links whose SCD net is driven by a delay cell on the Q net of the flop before
set links {}
dict for {chain flops} $chains {
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set delay ""
        foreach iterm [[[$next findITerm SCD] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
            }
        }
        if {$delay ne "" && [string match sg13g2_dlygate* [[$delay getMaster] getName]] &&
            [[$delay findITerm A] getNet] eq [[$flop findITerm Q] getNet]} {
            lappend links [list $flop $delay $next]
        }
    }
}
# a layout whose hold repair put fewer than two delay cells on chain links gets them first, as hold
# repair makes them: a delay cell between a flop's Q net and the next flop's SCD
if {[llength $links] < 2} {
    set made 0
    dict for {chain flops} $chains {
        foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
            if {[llength $links] >= 2} break
            set q_net [[$flop findITerm Q] getNet]
            if {[[$next findITerm SCD] getNet] ne $q_net} continue
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] bad_link_delay_$made]
            [$delay findITerm A] connect $q_net
            set delayed [odb::dbNet_create $block bad_link_delayed_$made]
            [$delay findITerm X] connect $delayed
            [$next findITerm SCD] disconnect
            [$next findITerm SCD] connect $delayed
            $delay setLocation {*}[$next getLocation]
            $delay setPlacementStatus PLACED
            lappend links [list $flop $delay $next]
            incr made
        }
    }
    puts "$made chain links given a delay cell"
}
if {[llength $links] < 2} {
    error "[llength $links] chain links through a delay cell in $::env(ROUTED_DEF), two needed"
}
lassign $links first second

# a flop spliced in after the first delay cell, clocked, reset and enabled like the flop before it
lassign $first flop delay next
set spliced [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] bad_spliced_flop]
foreach pin {CLK RESET_B SCE} {
    [$spliced findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
[$spliced findITerm SCD] connect [[$delay findITerm X] getNet]
set spliced_net [odb::dbNet_create $block bad_spliced_q]
[$spliced findITerm Q] connect $spliced_net
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $spliced_net
$spliced setLocation {*}[$delay getLocation]
$spliced setPlacementStatus PLACED

# the second delay cell drives an open net, which leaves the next flop's SCD undriven
lassign $second flop delay next
[$delay findITerm X] disconnect
[$delay findITerm X] connect [odb::dbNet_create $block bad_open_delay]

puts "spliced bad_spliced_flop after [[lindex $first 1] getName], opened [[lindex $second 1] getName]"
write_def $::env(BAD_DEF)
