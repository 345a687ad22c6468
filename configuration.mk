# a layout of release 1.1's sources, or of a patched copy of them, by the released flow in a results
# folder of its own, with settings of NAME/settings.mk over the released ones: the derivative with
# three generators (g3) and release 1.3 (g2)
# $(1) is the name and $(2) the prefix of its variables; the including make file sets $(2)_PATCHES,
# $(2)_DOC (the suffix of its document folders and picture), $(2)_LAYOUT (what its summaries call
# the layout) and $(2)_GENERATORS (the pulse generators that its ID register reports), and may set
# $(2)_RELEASE_MD5 (its release build's checksums) and $(2)_BENCH_PLUSARGS (the clock periods of its
# own bench runs, which are otherwise the released ones)
define layout_configuration
$(2)_DIR := build/$(1)
$(2)_SRC := $$($(2)_DIR)/src
$(2)_RESULTS := $$($(2)_DIR)/flow
$(2)_RTL := $$(patsubst rtl/%,$$($(2)_SRC)/rtl/%,$$(RELEASED_RTL))
$(2)_BENCH := $$($(2)_SRC)/tb/chabazite_tb.sv
$(2)_CLOCK_VIEWS := $$(foreach mode,func shift capture,slow_$$(mode) fast_$$(mode))

.PHONY: $(1)-source

$(1)-source: $$($(2)_SRC)/applied
$$($(2)_SRC)/applied: $$($(2)_PATCHES) $$(RELEASED_RTL) tb/chabazite_tb.sv
	$$(call patched_copy,$$($(2)_SRC),$$($(2)_PATCHES))

$$($(2)_RTL) $$($(2)_BENCH): $$($(2)_SRC)/applied

# the released targets, made in a make of their own whose results folder and sources are the configuration's
$(2)_MAKE = $$(MAKE) --no-print-directory RESULTS_DIR=$$($(2)_RESULTS) RTL="$$($(2)_RTL)" LAYOUT_OVERLAY=$(1)/settings.mk \
    CLOCK_VIEWS="$$($(2)_CLOCK_VIEWS)" SYNC_ARRIVAL_CONFIGURATION=$(1) POWER_RUN=$$($(2)_SIGNOFF_DIR)
$(2)_TARGETS := synth floorplan place cts route eco final equivalence clock-report schedule-paths hold-area utilization layout-picture \
    sync-arrival test-sync-arrival power-breakdown test-power-breakdown
.PHONY: $$(addprefix $(1)-,$$($(2)_TARGETS))
$$(addprefix $(1)-,$$($(2)_TARGETS)): $(1)-%: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$*

# the layout with the cells' own layouts, held to the release build's checksums where there are some
.PHONY: $(1)-gds
$(1)-gds: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$($(2)_RESULTS)/final.gds
	$$(if $$($(2)_RELEASE_MD5),$$(MAKE) --no-print-directory $$($(2)_RESULTS)/release.ok)

$$($(2)_RESULTS)/release.ok: $$($(2)_RESULTS)/final.def $$($(2)_RESULTS)/final.v $$($(2)_RELEASE_MD5)
	md5sum -c $$($(2)_RELEASE_MD5) > $$@.log || { cat $$@.log; exit 1; }
	cp $$@.log $$@

# the chip grid's landing points on the configuration's straps
$(1)-power-sources: signoff/power_$(1).toml
signoff/power_$(1).toml: private LOG_DIR := $$($(2)_RESULTS)/logs
signoff/power_$(1).toml: $$($(2)_RESULTS)/final.def scripts/power_sources.tcl
	$$(call own_check,DEF=$$($(2)_RESULTS)/final.def SOURCES=$$@ SOURCES_TARGET=$(1)-power-sources,scripts/power_sources.tcl,$(1)_power_sources)

$(1)-signoff-own: $$($(2)_SRC)/applied
	$$($(2)_MAKE) -k signoff-own

# constraints against the sign-off limits, on the placed layout
$(2)_SIGNOFF_DIR := build/signoff/$$(DESIGN_NAME)_$(1)
.PHONY: $(1)-early $(1)-signoff-own $(1)-checks $(1)-floorplan-checks $(1)-signoff $(1)-power-sources
$(1)-early: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$($(2)_RESULTS)/placed.def
	signoff run signoff/$$(DESIGN_NAME)_$(1).toml --early $$($(2)_RESULTS)/placed.def --out build/signoff/$(1)-early -j $$(NUM_CORES)

# the own checks on the configuration's netlists and sources, at its clocks where $(2)_BENCH_PLUSARGS gives them
$(2)_CHECK_VARIABLES := CHECKS_DIR=$$($(2)_DIR)/checks BENCH_FILES="model/cfr_model.sv $$($(2)_BENCH)" \
    BENCH_PLUSARGS="$$($(2)_BENCH_PLUSARGS)" SCAN_RESET_BAD_EXPECTED=tests/cases/scan_reset_missing_bypass_mended.expected
$(1)-floorplan-checks: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$($(2)_CHECK_VARIABLES) check-floorplan test-floorplan-check

# the own checks on the final netlist, then the long run that drives the status counters to
# saturation, with its bad inputs, unless the configuration sets $(2)_SATURATION to 0 and says in
# $(2)_SATURATION_NOTE which run of the same sources stands for it. The saturation bench has clk_smp
# and clk_mod written in at 6.944 and 6.667 ns, so it is a 144 MHz run at every speed grade.
$(1)-checks: $$($(2)_SRC)/applied
	status=0; \
	$$($(2)_MAKE) -k $$($(2)_CHECK_VARIABLES) SCAN_NETLIST=$$($(2)_RESULTS)/final.v FUNCTIONAL_NETLIST=$$($(2)_RESULTS)/final.v \
	    RESET_NETLIST=$$($(2)_RESULTS)/final.v CHECK_DEF=$$($(2)_RESULTS)/final.def \
	    check-floorplan check-reset check-scan check-scan-reset check-uncertainty test-floorplan-routed-check \
	    test-scan-reset-check $$(if $$($(2)_SYNC_CASES),SYNC_CASE_SET=$(1) check-sync-cases test-sync-cases) \
	    $$(if $$($(2)_GATED_UNIT_CASES),GATED_UNIT_SOURCES=$$($(2)_SRC)/rtl check-peak-scale test-peak-scale-check \
	    check-carrier-buffer test-carrier-buffer-check check-threshold-ctrl test-threshold-ctrl-check) || status=1; \
	$$(if $$(filter 0,$$($(2)_SATURATION)),echo "$(1)-checks: $$($(2)_SATURATION_NOTE)";, \
	$$(MAKE) --no-print-directory -k $(1)-saturation $(1)-test-saturation-check || status=1;) \
	exit $$$$status

# the directed cases of the synchronizer traces that run on this configuration, where $(2)_SYNC_CASES is set
.PHONY: $(1)-sync-cases
$(1)-sync-cases: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$($(2)_CHECK_VARIABLES) SYNC_CASE_SET=$(1) check-sync-cases test-sync-cases

$$(eval $$(call saturation_run,$(1),$$($(2)_SRC),$$($(2)_DIR)/saturation,$$($(2)_GENERATORS)))
$$(eval $$(call saturation_bad_inputs,$(1)-test-saturation-check,$$($(2)_SRC),$$($(2)_DIR)/saturation_bad,$$($(2)_GENERATORS)))

# the bench under synchronizer uncertainty with its bad input, and the reset-length margins, on the
# configuration's sources alone
.PHONY: $(1)-uncertainty $(1)-reset-margins
$(1)-uncertainty: $$($(2)_SRC)/applied
	$$($(2)_MAKE) -k $$($(2)_CHECK_VARIABLES) check-uncertainty test-uncertainty-check

$(1)-reset-margins: $$($(2)_SRC)/applied
	$$($(2)_MAKE) -k $$($(2)_CHECK_VARIABLES) reset-margins test-reset-margins

# the sign-off, as make signoff does it for release 1.0
$(1)-signoff: $$($(2)_SRC)/applied
	$$(MAKE) --no-print-directory $(1)-gds
	$$(MAKE) --no-print-directory signoff/power_$(1).toml
	$$(call whole_signoff,signoff/$$(DESIGN_NAME)_$(1).toml,$$($(2)_SIGNOFF_DIR),$$($(2)_RESULTS),$(1)-signoff-own,$(1)-checks)

# excerpts of the last sign-off for the documents
.PHONY: $(1)-doc-excerpts
$(1)-doc-excerpts:
	RESULTS_DIR=$$($(2)_RESULTS) SIGNOFF_DIR=$$($(2)_SIGNOFF_DIR) LOG_DIR=$$($(2)_RESULTS)/logs EXCERPT_DIR=doc/signoff-$$($(2)_DOC) \
	    MODES="func shift capture" SIGNOFF_TARGET="make $(1)-signoff" scripts/signoff_excerpts.sh

# hand-off by the rules of release 1.0, in all three modes, with the configuration's own power sources and
# scan chains; the tables of the integration notes go to the document folder handoff-DOC
$(2)_HANDOFF_DIR := $$($(2)_DIR)/handoff
$(2)_SIGNOFF_REPORTS ?= $$(wildcard $$($(2)_SIGNOFF_DIR)/report.json)
$$(eval $$(call handoff_rules,$(1)-,$$($(2)_HANDOFF_DIR),$$($(2)_RESULTS),$$($(2)_RESULTS)/logs,func shift capture,doc/handoff-$$($(2)_DOC),$$($(2)_SIGNOFF_REPORTS),$$($(2)_LAYOUT),signoff/power_$(1).toml,$$($(2)_RESULTS)/reports/scan_chains.txt))

# the hand-off runs in this make, which reads the released settings, so a configuration with functional
# constraints or a schedule table of its own names them here too; the hand-off's timing table sets its
# slacks beside sign-off's on the same layout, where a wrong file shows
ifneq ($$($(2)_SDC_FILE),)
$$($(2)_HANDOFF_DIR)/%: export SDC_FILE := $$($(2)_SDC_FILE)
endif
ifneq ($$($(2)_SCHEDULE_TABLE),)
$(1)-handoff-schedule: export SCHEDULE_TABLE := $$($(2)_SCHEDULE_TABLE)
endif

# the picture of the layout that its run record shows
.PHONY: $(1)-doc-picture
$(1)-doc-picture: $(1)-layout-picture
	cp $$($(2)_RESULTS)/reports/layout.png doc/layout-$$($(2)_DOC).png

# the flow's timing beside sign-off's, at placement, global route and after routing, with the released
# parasitics (nominal) and with those per corner (corner); the databases are read as they stand and are
# not prerequisites, because their stamps would run the layout again: run after the layout and sign-off
$(2)_CORRELATION := $$($(2)_DIR)/correlation
$(2)_CORRELATION_FILES := $$(foreach variant,$$(CORRELATION_VARIANTS),$$(foreach stage,$$(CORRELATION_STAGES),$$($(2)_CORRELATION)/$$(variant)/$$(stage).tsv))
$$($(2)_CORRELATION)/nominal/%.tsv: export CORNER_RC := 0
$$($(2)_CORRELATION)/corner/%.tsv: export CORNER_RC := 1
$$($(2)_CORRELATION)/%.tsv: export CORRELATION_SIGNOFF := $$($(2)_SIGNOFF_DIR)
$$($(2)_CORRELATION)/%.tsv: scripts/correlation.tcl flow/scenes.tcl $$(SDC_FILES) $$(SHIFT_SDC_FILE) $$(CAPTURE_SDC_FILE) \
        $$(wildcard $$($(2)_SIGNOFF_DIR)/parasitics/*.spef)
	$$(call correlate,$$(notdir $$*),$$($(2)_RESULTS),$$(@D))

$$($(2)_CORRELATION)/table.txt: $$($(2)_CORRELATION_FILES) scripts/correlation_table.tcl
	CORRELATION_VARIANTS="$$(foreach variant,$$(CORRELATION_VARIANTS),$$(variant) $$($(2)_CORRELATION)/$$(variant))" \
	    CORRELATION_TABLE=$$@ tclsh scripts/correlation_table.tcl

# in the configuration's own make, whose settings carry the cut resistances and corner scales
.PHONY: $(1)-correlation
$(1)-correlation:
	$$($(2)_MAKE) $$($(2)_CORRELATION)/table.txt
endef

include tools/correlation.mk
CORRELATION_STAGES := placed global_route routed signoff
CORRELATION_VARIANTS := nominal corner
export SIGNOFF_CORNERS := slow slow_1p08V_125C fast fast_1p32V_m40C
export CORRELATION_ENDS := 20
export CORRELATION_PATHS := 5

# every pin of a configuration's abstract (name, layer, rectangles) against release 1.1's, whose layout is
# first held to its checksums; the abstract check fails where a pin differs, and its bad input is release
# 1.1's abstract with one pin moved by a track
RELEASE_1.1_ABSTRACT = $(ECO_HANDOFF_DIR)/chabazite.lef
define release_1.1_pins
.PHONY: $(1)-compare-pins $(1)-test-pin-comparison
$(1)-check-abstract: $(1)-compare-pins $(1)-test-pin-comparison
$(1)-compare-pins: $$($(2)_HANDOFF_DIR)/chabazite.lef $$(ECO_RESULTS)/release_1.1.ok $$(RELEASE_1.1_ABSTRACT) scripts/compare_pins.tcl
	@mkdir -p $$($(2)_HANDOFF_DIR)/reports
	@tclsh scripts/compare_pins.tcl $$< $$(RELEASE_1.1_ABSTRACT) > $$($(2)_HANDOFF_DIR)/reports/compare_pins.log 2>&1; \
	$$(call judge,$$($(2)_HANDOFF_DIR)/reports/compare_pins.log,PIN COMPARISON PASS)

$(1)-test-pin-comparison: $$(RELEASE_1.1_ABSTRACT) scripts/compare_pins.tcl
	@mkdir -p $$($(2)_HANDOFF_DIR)/reports/pins_bad
	@tclsh tests/cases/pins_one_moved.tcl $$< $$($(2)_HANDOFF_DIR)/reports/pins_bad/chabazite.lef
	@tclsh scripts/compare_pins.tcl $$($(2)_HANDOFF_DIR)/reports/pins_bad/chabazite.lef $$< > $$($(2)_HANDOFF_DIR)/reports/pins_bad/check.log 2>&1; \
	$$(call expect_failure,tests/cases/pins_one_moved.expected,$$($(2)_HANDOFF_DIR)/reports/pins_bad/check.log)
endef
