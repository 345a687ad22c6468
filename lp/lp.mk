# release 1.5: release 1.4 with its power recovered by clock gating, cycle for cycle at every port, at
# release 1.4's clocks, outline, macros and pins; the gating is a set of patches over release 1.4's
# sources, one per lever, which the released configurations do not build
LP_PATCHES := eco/rtl.patch eco/ring_node_fix.patch eco/ring_node_reload.patch eco/tb.patch s160/tb.patch lp/peak_scale.patch lp/ring_node.patch lp/carrier_buffer.patch
LP_DOC := 1.5
LP_LAYOUT := layout of release 1.5.2
LP_GENERATORS := 2
LP_BENCH_PLUSARGS := +period_ns=6.25 +mod_period_ns=6.0
LP_SYNC_CASES := 1
# the directed cases of the gated peak scaler, carrier buffer and threshold controller
LP_GATED_UNIT_CASES := 1
# release 1.5.2's layout, release 1.5 with the ring node mended: eco/release_1.5.2.md5 holds the
# checksums of the final DEF and netlist at eight threads (eco/release_1.5.1.md5 and eco/release_1.5.md5
# those of releases 1.5.1 and 1.5, which checkouts of b9fa4ca and of 1.5's release commit, cc48b08, build)
LP_RELEASE_MD5 := eco/release_1.5.2.md5
# the constraints and schedule of lp/settings.mk, for the hand-off
LP_SDC_FILE := constraints/chabazite_s160_func.sdc
LP_SCHEDULE_TABLE := s160/schedule.txt
$(eval $(call layout_configuration,lp,LP))

# macros and pins of release 1.4, which are release 1.1's
$(eval $(call release_1.1_pins,lp,LP))
