# the derivative with three generators: release 1.1's sources with one more patch
G3_PATCHES := eco/rtl.patch eco/ring_node_fix.patch eco/ring_node_reload.patch eco/tb.patch g3/rtl.patch g3/rtl-multiply.patch g3/rtl-allocator-check.patch $(wildcard g3/tb.patch)
G3_DOC := g3
G3_LAYOUT := layout of release 1.2.2, the derivative
G3_GENERATORS := 3

# release 1.2.2's layout, release 1.2 with the ring node mended, must stay as its build wrote it whatever
# changes in the shared scripts: eco/release_1.2.2.md5 holds the checksums of the final DEF and netlist
# at eight threads, checked after the GDS and before sign-off judges (eco/release_1.2.1.md5 and
# eco/release_1.2.md5 those of releases 1.2.1 and 1.2, which checkouts of b9fa4ca and of 1.2's release
# commit, ad438ea, build)
G3_RELEASE_MD5 := eco/release_1.2.2.md5
$(eval $(call layout_configuration,g3,G3))
include g3/bench.mk

# the abstract against the derivative's own pin table, whose pin positions go to the integration notes
G3_PIN_POSITIONS := $(G3_HANDOFF_DIR)/doc/pins.rst
g3-check-abstract $(G3_PIN_POSITIONS): export PIN_TABLE_TITLE := Pins of the derivative
g3-check-abstract: doc/handoff-g3/pins.rst

$(G3_PIN_POSITIONS): $(G3_HANDOFF_DIR)/chabazite.lef $(G3_RESULTS)/final.def doc/integration.rst scripts/check_abstract.tcl
	@mkdir -p $(@D) $(G3_HANDOFF_DIR)/reports
	@PIN_POSITIONS=$@ HANDOFF_TARGET=g3-handoff LAYOUT_COMMIT="$(LAYOUT_COMMIT)" \
	    $(call abstract_check,$<,$(G3_HANDOFF_DIR)/reports/pin_positions.log,$(G3_RESULTS)/final.def); \
	$(call judge,$(G3_HANDOFF_DIR)/reports/pin_positions.log,ABSTRACT CHECK PASS)

doc/handoff-g3/pins.rst: $(G3_PIN_POSITIONS)
	@mkdir -p $(@D)
	cp $< $@
