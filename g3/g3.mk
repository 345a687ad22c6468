# the derivative with three generators: release 1.1's sources with one more patch, laid out by the
# released flow in a results folder of its own, with the settings of g3/settings.mk over the released ones
G3_DIR := build/g3
G3_SRC := $(G3_DIR)/src
G3_RESULTS := $(G3_DIR)/flow
G3_PATCHES := eco/rtl.patch eco/tb.patch g3/rtl.patch g3/rtl-multiply.patch g3/rtl-allocator-check.patch $(wildcard g3/tb.patch)
G3_RTL := $(patsubst rtl/%,$(G3_SRC)/rtl/%,$(RELEASED_RTL))
G3_BENCH := $(G3_SRC)/tb/chabazite_tb.sv
G3_CLOCK_VIEWS := $(foreach mode,func shift capture,slow_$(mode) fast_$(mode))

.PHONY: g3-source

g3-source: $(G3_SRC)/applied
$(G3_SRC)/applied: $(G3_PATCHES) $(RELEASED_RTL) tb/chabazite_tb.sv
	$(call patched_copy,$(G3_SRC),$(G3_PATCHES))

$(G3_RTL) $(G3_BENCH): $(G3_SRC)/applied

# the released targets, made in a make of their own whose results folder and sources are the derivative's
G3_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(G3_RESULTS) RTL="$(G3_RTL)" LAYOUT_OVERLAY=g3/settings.mk \
    CLOCK_VIEWS="$(G3_CLOCK_VIEWS)"
G3_TARGETS := synth floorplan place cts route eco final equivalence clock-report hold-area utilization layout-picture
.PHONY: $(addprefix g3-,$(G3_TARGETS))
$(addprefix g3-,$(G3_TARGETS)): g3-%: $(G3_SRC)/applied
	$(G3_MAKE) $*

# the derivative's layout with the cells' own layouts
.PHONY: g3-gds
g3-gds: $(G3_SRC)/applied
	$(G3_MAKE) $(G3_RESULTS)/final.gds
	$(MAKE) --no-print-directory $(G3_RESULTS)/release_1.2.ok

# release 1.2's layout must stay as its release build wrote it whatever changes in the shared scripts:
# eco/release_1.2.md5 holds the checksums of the final DEF and netlist of a clean checkout of ad438ea
# at eight threads, checked after the GDS and before sign-off judges
$(G3_RESULTS)/release_1.2.ok: $(G3_RESULTS)/final.def $(G3_RESULTS)/final.v eco/release_1.2.md5
	md5sum -c eco/release_1.2.md5 > $@.log || { cat $@.log; exit 1; }
	cp $@.log $@

# the chip grid's landing points on the derivative's straps
g3-power-sources: signoff/power_g3.toml
signoff/power_g3.toml: private LOG_DIR := $(G3_RESULTS)/logs
signoff/power_g3.toml: $(G3_RESULTS)/final.def scripts/power_sources.tcl
	$(call own_check,DEF=$(G3_RESULTS)/final.def SOURCES=$@ SOURCES_TARGET=g3-power-sources,scripts/power_sources.tcl,g3_power_sources)

g3-signoff-own: $(G3_SRC)/applied
	$(G3_MAKE) -k signoff-own

# constraints against the sign-off limits, on the placed derivative
G3_SIGNOFF_DIR := build/signoff/$(DESIGN_NAME)_g3
.PHONY: g3-early g3-signoff-own g3-checks g3-floorplan-checks g3-signoff g3-power-sources
g3-early: $(G3_SRC)/applied
	$(G3_MAKE) $(G3_RESULTS)/placed.def
	signoff run signoff/$(DESIGN_NAME)_g3.toml --early $(G3_RESULTS)/placed.def --out build/signoff/g3-early -j $(NUM_CORES)

# the own checks on the derivative's netlists and sources
G3_CHECK_VARIABLES := CHECKS_DIR=$(G3_DIR)/checks BENCH_FILES="model/cfr_model.sv $(G3_BENCH)"
g3-floorplan-checks: $(G3_SRC)/applied
	$(G3_MAKE) $(G3_CHECK_VARIABLES) check-floorplan test-floorplan-check

g3-checks: $(G3_SRC)/applied
	$(G3_MAKE) -k $(G3_CHECK_VARIABLES) SCAN_NETLIST=$(G3_RESULTS)/final.v FUNCTIONAL_NETLIST=$(G3_RESULTS)/final.v \
	    RESET_NETLIST=$(G3_RESULTS)/final.v CHECK_DEF=$(G3_RESULTS)/final.def \
	    check-floorplan check-reset check-scan check-scan-reset check-uncertainty test-floorplan-routed-check \
	    test-scan-reset-check

# the derivative's sign-off, as make signoff does it for release 1.0
g3-signoff: $(G3_SRC)/applied
	$(G3_MAKE) $(G3_RESULTS)/final.gds
	$(MAKE) --no-print-directory $(G3_RESULTS)/release_1.2.ok
	$(MAKE) --no-print-directory signoff/power_g3.toml
	$(call whole_signoff,signoff/$(DESIGN_NAME)_g3.toml,$(G3_SIGNOFF_DIR),$(G3_RESULTS),g3-signoff-own,g3-checks)

# excerpts of the last make g3-signoff for the documents
.PHONY: g3-doc-excerpts
g3-doc-excerpts:
	RESULTS_DIR=$(G3_RESULTS) SIGNOFF_DIR=$(G3_SIGNOFF_DIR) LOG_DIR=$(G3_RESULTS)/logs EXCERPT_DIR=doc/signoff-g3 \
	    MODES="func shift capture" SIGNOFF_TARGET="make g3-signoff" scripts/signoff_excerpts.sh
include g3/bench.mk

# hand-off of the derivative's layout by the rules of release 1.0, in all three modes, with its own
# power sources and scan chains; the tables of the integration notes go to doc/handoff-g3
G3_HANDOFF_DIR := $(G3_DIR)/handoff
G3_SIGNOFF_REPORTS ?= $(wildcard $(G3_SIGNOFF_DIR)/report.json)
$(eval $(call handoff_rules,g3-,$(G3_HANDOFF_DIR),$(G3_RESULTS),$(G3_RESULTS)/logs,func shift capture,doc/handoff-g3,$(G3_SIGNOFF_REPORTS),layout of the derivative,signoff/power_g3.toml,$(G3_RESULTS)/reports/scan_chains.txt))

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

# the picture of the derivative's layout that its run record shows
.PHONY: g3-doc-picture
g3-doc-picture: g3-layout-picture
	cp $(G3_RESULTS)/reports/layout.png doc/layout-g3.png
include g3/correlation.mk
