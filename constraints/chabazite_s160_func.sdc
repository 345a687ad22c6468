# functional constraints of the 160 MHz speed grade (release 1.4): the released ones at its periods,
# clk_smp 6.25 ns and clk_mod 6.0 ns in the 25:24 ratio of the 144 MHz grade, clk_ring unchanged
set clk_smp_period 6.25
set clk_mod_period 6.0
set clk_ring_period 20.0
source [file join [file dirname [info script]] chabazite_func.sdc]
# the periods are taken back, so that no later file in the same session reads them
unset clk_smp_period clk_mod_period clk_ring_period
