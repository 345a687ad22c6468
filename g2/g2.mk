# release 1.3: release 1.1's sources laid out again by the derivative's back end, as a drop-in
# replacement for release 1.1
G2_PATCHES := eco/rtl.patch eco/ring_node_fix.patch eco/ring_node_reload.patch $(wildcard eco/tb.patch)
G2_DOC := 1.3
G2_LAYOUT := layout of release 1.3.2
G2_GENERATORS := 2
G2_SYNC_CASES := 1

# release 1.3.2's layout, release 1.3 with the ring node mended: eco/release_1.3.2.md5 holds the
# checksums of the final DEF and netlist at eight threads (eco/release_1.3.1.md5 and eco/release_1.3.md5
# those of releases 1.3.1 and 1.3, which checkouts of b9fa4ca and of 1.3's release commit, eca0e14, build)
G2_RELEASE_MD5 := eco/release_1.3.2.md5
$(eval $(call layout_configuration,g2,G2))

# release 1.3.1's sources, without eco/ring_node_reload.patch, on which ring_reset_write_gate must fail
G2_RELOAD_FAULT_PATCHES := $(filter-out eco/ring_node_reload.patch,$(G2_PATCHES))
G2_RELOAD_FAULT_SRC := $(G2_DIR)/reload_fault
$(G2_RELOAD_FAULT_SRC)/applied: $(G2_RELOAD_FAULT_PATCHES) $(RELEASED_RTL) tb/chabazite_tb.sv
	$(call patched_copy,$(G2_RELOAD_FAULT_SRC),$(G2_RELOAD_FAULT_PATCHES))
.PHONY: g2-reload-fault-source
g2-reload-fault-source: $(G2_RELOAD_FAULT_SRC)/applied

# release 1.1's macros and signal pins, which release 1.3 keeps: g2/floorplan_1.1.txt is written by this
# target from release 1.1's final DEF once its checksums are checked, and committed
.PHONY: g2-floorplan-table
g2-floorplan-table: private LOG_DIR := $(G2_DIR)/logs
g2-floorplan-table: $(ECO_RESULTS)/release_1.1.ok scripts/floorplan_table.tcl
	@mkdir -p $(LOG_DIR)
	$(call own_check,DEF=$(ECO_RESULTS)/final.def SRAM_LEF=$(SRAM_LEF) TABLE=g2/floorplan_1.1.txt TABLE_TARGET=$@ \
	    SOURCE_NAME="release 1.1's final DEF (md5 $$(md5sum < $(ECO_RESULTS)/final.def | cut -c1-8))",scripts/floorplan_table.tcl,floorplan_table)

# every pin of the abstract against release 1.1's, with its bad input
$(eval $(call release_1.1_pins,g2,G2))

# the small picture of the release 1.3 layout at the head of the README, 480 pixels wide
.PHONY: g2-readme-picture
g2-readme-picture: private LOG_DIR := $(G2_RESULTS)/logs
g2-readme-picture: $(G2_RESULTS)/final.def scripts/layout_picture.tcl
	$(call own_check,QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=doc/layout-1.3-small.png PICTURE_WIDTH=480,scripts/layout_picture.tcl,readme_picture)
