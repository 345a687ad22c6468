# release 1.4: release 1.3's sources and back end at the 160 MHz speed grade, clk_smp 6.25 ns and
# clk_mod 6.0 ns, drop-in at release 1.3's pins; its bench is release 1.3's with clk_mod at 6.0 ns
S160_PATCHES := eco/rtl.patch eco/tb.patch s160/tb.patch
S160_DOC := 1.4
S160_LAYOUT := layout of release 1.4
S160_GENERATORS := 2
$(eval $(call layout_configuration,s160,S160))
