# writes a copy of a routed DEF in which one SRAM clock pin is moved two buffers up its clock tree,
# which clocks that pin early while the group means hardly change
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
lassign [split $::env(EARLY_PIN) /] instance_name pin_name
set instance [$block findInst $instance_name]
if {$instance eq "NULL"} {
    error "no instance $instance_name in $::env(ROUTED_DEF)"
}
set pin [$instance findITerm $pin_name]

# up through two buffers, which keep the polarity of the edge
set net [$pin getNet]
for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "[$net getName] is not driven by a buffer"
    }
    set net [[$driver findITerm A] getNet]
}

# the moved pin gets no wire on its new net, and extraction leaves it out of that net's parasitics
$pin disconnect
$pin connect $net
puts "moved $::env(EARLY_PIN) to [$net getName]"
write_def $::env(BAD_DEF)
