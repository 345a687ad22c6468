# release 1.4: release 1.3's sources and back end at the 160 MHz speed grade, clk_smp 6.25 ns and
# clk_mod 6.0 ns, drop-in at release 1.3's pins; its bench is release 1.3's with clk_mod at 6.0 ns
S160_PATCHES := eco/rtl.patch eco/ring_node_fix.patch eco/ring_node_reload.patch eco/tb.patch s160/tb.patch
S160_DOC := 1.4
S160_LAYOUT := layout of release 1.4.2
S160_GENERATORS := 2
S160_BENCH_PLUSARGS := +period_ns=6.25 +mod_period_ns=6.0
# the counter saturation run is a run of the sources at 144 MHz, and the speed grade's sources are
# release 1.3's, so it is not repeated here
S160_SATURATION := 0
S160_SYNC_CASES := 1
S160_SATURATION_NOTE := no saturation run at 160 MHz; make g2-saturation runs the same sources at 144 MHz
# release 1.4.2's layout, release 1.4 with the ring node mended: eco/release_1.4.2.md5 holds the
# checksums of the final DEF and netlist at eight threads (eco/release_1.4.1.md5 and eco/release_1.4.md5
# those of releases 1.4.1 and 1.4, which checkouts of b9fa4ca and of 1.4's release commit, 722e9d6, build)
S160_RELEASE_MD5 := eco/release_1.4.2.md5
# the constraints and schedule of s160/settings.mk, for the hand-off
S160_SDC_FILE := constraints/chabazite_s160_func.sdc
S160_SCHEDULE_TABLE := s160/schedule.txt
$(eval $(call layout_configuration,s160,S160))

# macros and pins of release 1.3, which are release 1.1's
$(eval $(call release_1.1_pins,s160,S160))
