# the released sources; a patched copy is built with RTL set to its files
RELEASED_RTL := $(sort $(wildcard rtl/*.sv))
RTL := $(RELEASED_RTL)

include flow/settings.mk
# a derivative's settings over the released ones, named by its own make file
LAYOUT_SETTINGS := flow/settings.mk $(LAYOUT_OVERLAY)
ifneq ($(LAYOUT_OVERLAY),)
include $(LAYOUT_OVERLAY)
endif
include tools/tools.mk

# the functional constraints with the files that they source, as inputs of the stages that read them
SDC_FILES := $(SDC_FILE) $(SDC_INCLUDES)

export DIE_AREA CORE_AREA DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SDC_FILE NUM_CORES PLACE_DENSITY RESULTS_DIR REPORTS_DIR
export FAST_LIB_FILES SHIFT_SDC_FILE EXTRACTION_RULES CTS_CLUSTER_SIZE CTS_MAX_SKEW LEAF_REACH SCHEDULE_TABLE SRAM_ROUTE_DRIFT TREE_BALANCE_CELL HOLD_MARGIN SETUP_MARGIN GLOBAL_ROUTE_SETUP_MARGIN GLOBAL_ROUTE_ELECTRICAL_MARGIN
export GLOBAL_ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: handoff
.PHONY: doc-excerpts synth floorplan place cts route eco final layout-picture doc-picture clock-report schedule-paths hold-area utilization sync-arrival signoff-own power-sources ir-drop signoff ci-flow equivalence early clean FORCE

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/grid.odb
place: $(RESULTS_DIR)/placed.def
cts: $(RESULTS_DIR)/cts.odb
route: $(RESULTS_DIR)/route.odb
eco: $(RESULTS_DIR)/eco.odb
final: $(RESULTS_DIR)/final.gds
ci-flow: place

# a stage reruns when the checksum of its inputs changes, whatever their dates
# the argument adds words that belong to the inputs too, such as the tool's version
define stamp
@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS_DIR)/synth.v: $(STAMP_DIR)/synth.md5
	$(synthesize)
$(STAMP_DIR)/synth.md5: tools/synth.tcl tools/tools.mk $(LAYOUT_SETTINGS) $(SDC_FILES) /opt/signoff/sdc.tcl $(RTL) $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(RTL))

# layout stages: each reads the database of the one before
STAGES := floorplan macros pins scan_cells grid place_initial scan_chains place cts route eco final
floorplan_INPUTS := $(RESULTS_DIR)/synth.v flow/queries.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
macros_INPUTS := $(RESULTS_DIR)/floorplan.odb flow/queries.tcl $(FLOORPLAN_TABLE)
pins_INPUTS := $(RESULTS_DIR)/macros.odb flow/queries.tcl $(FLOORPLAN_TABLE)
scan_cells_INPUTS := $(RESULTS_DIR)/pins.odb
grid_INPUTS := $(RESULTS_DIR)/scan_cells.odb
place_initial_INPUTS := $(RESULTS_DIR)/grid.odb flow/libraries.tcl $(LIB_FILES)
scan_chains_INPUTS := $(RESULTS_DIR)/place_initial.odb flow/libraries.tcl flow/queries.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(LIB_FILES)
place_INPUTS := $(RESULTS_DIR)/scan_chains.odb flow/libraries.tcl flow/queries.tcl flow/trees.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(LIB_FILES)
place_OUTPUTS := $(RESULTS_DIR)/placed.odb $(RESULTS_DIR)/placed.def $(RESULTS_DIR)/placed.v $(RESULTS_DIR)/placed_functional.v
BACK_END := flow/scenes.tcl flow/schedule.tcl $(SCHEDULE_TABLE) $(SDC_FILES) $(SHIFT_SDC_FILE) $(if $(filter 1,$(BACK_END_CAPTURE)),$(CAPTURE_SDC_FILE)) \
    /opt/signoff/sdc.tcl $(LIB_FILES) $(FAST_LIB_FILES) $(EXTRACTION_RULES)
cts_INPUTS := $(RESULTS_DIR)/placed.odb $(BACK_END)
cts_OUTPUTS := $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/cts.def $(RESULTS_DIR)/cts_setup.def
route_INPUTS := $(RESULTS_DIR)/cts.odb $(BACK_END) flow/channel_roots.tcl
eco_INPUTS := $(RESULTS_DIR)/route.odb $(BACK_END) $(ECO_REPAIR_TCL) flow/clock_roots.tcl flow/channel_roots.tcl
final_INPUTS := $(RESULTS_DIR)/eco.odb $(BACK_END)
route_OUTPUTS := $(RESULTS_DIR)/route.odb $(RESULTS_DIR)/route.def
final_OUTPUTS := $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v

define layout_stage
$(or $($(1)_OUTPUTS),$(RESULTS_DIR)/$(1).odb) &: $(STAMP_DIR)/$(1).md5
	$$(call layout,flow/$(1).tcl,$(1))
$(STAMP_DIR)/$(1).md5: flow/$(1).tcl $($(1)_INPUTS) $(LAYOUT_SETTINGS) tools/tools.mk tools/layout.tcl tools/layout_steps.tcl FORCE
	$$(call stamp,$$(LAYOUT_VERSION))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# the final layout with the cells' own layouts, merged from the DEF
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS)
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd cells="$(CELL_GDS)" -rd def=$(RESULTS_DIR)/final.def -rd top=$(DESIGN_NAME) -rd out=$@ \
	    > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt

# own checks on the final layout, each failing on a miss
define own_check
@start=$$(date +%s); \
$(1) openroad -exit $(2) > $(LOG_DIR)/$(3).log 2>&1 || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }; \
echo "$(3): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# clock latencies at each corner and mode, on parasitics extracted from the final layout
CLOCK_VIEWS := slow_func fast_func slow_shift fast_shift
clock-report: $(REPORTS_DIR)/clock_schedule.txt
$(REPORTS_DIR)/clock_schedule.txt: $(foreach view,$(CLOCK_VIEWS),$(REPORTS_DIR)/clock_$(view).txt)
	for view in $(CLOCK_VIEWS); do echo "$$view"; cat $(REPORTS_DIR)/clock_$$view.txt; echo; done > $@
# a view that misses leaves no table behind, so the schedule of an earlier layout is removed first
$(REPORTS_DIR)/clock_%.txt: $(RESULTS_DIR)/final.def scripts/clock_report.tcl scripts/corner_layout.tcl flow/schedule.tcl $(SCHEDULE_TABLE) $(SDC_FILES) $(SHIFT_SDC_FILE) $(EXTRACTION_RULES)
	@rm -f $(REPORTS_DIR)/clock_schedule.txt
	$(call own_check,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)),scripts/clock_report.tcl,clock_$*)

# paths out of and into each SRAM port on the placed layout, from which a schedule's advance is derived
schedule-paths: $(REPORTS_DIR)/schedule_paths.txt
$(REPORTS_DIR)/schedule_paths.txt: $(RESULTS_DIR)/placed.def scripts/schedule_paths.tcl $(SDC_FILES)
	$(call own_check,PATHS=$@,scripts/schedule_paths.tcl,schedule_paths)

# cells added by hold repair against their budget
hold-area: $(REPORTS_DIR)/hold_area.txt
$(REPORTS_DIR)/hold_area.txt: $(RESULTS_DIR)/final.def scripts/hold_area.tcl
	$(call own_check,,scripts/hold_area.tcl,hold_area)

# utilization over the core less the keep-out, placed and final
utilization: $(REPORTS_DIR)/utilization_placed.txt $(REPORTS_DIR)/utilization_final.txt
$(REPORTS_DIR)/utilization_placed.txt: $(RESULTS_DIR)/placed.def scripts/utilization.tcl
	$(call own_check,STAGE=placed,scripts/utilization.tcl,utilization_placed)
$(REPORTS_DIR)/utilization_final.txt: $(RESULTS_DIR)/final.def scripts/utilization.tcl
	$(call own_check,STAGE=final,scripts/utilization.tcl,utilization_final)

# the arrival at every synchronizer's first stage on the final layout, per corner, against the figure
# and aperture of doc/sync_arrival.csv for the configuration
SYNC_ARRIVAL_CONFIGURATION ?= chabazite
# four carriers with an enable and two 9-bit Gray pointers each, five ring-node synchronizers, seven reset synchronizers
SYNC_FIRST_STAGES := 88
sync-arrival: $(REPORTS_DIR)/sync_arrival.txt
$(REPORTS_DIR)/sync_arrival.txt: $(REPORTS_DIR)/sync_arrival_slow.txt $(REPORTS_DIR)/sync_arrival_fast.txt scripts/sync_arrival_table.tcl \
    doc/sync_arrival.csv
	@rm -f $@
	tclsh scripts/sync_arrival_table.tcl $(SYNC_ARRIVAL_CONFIGURATION) doc/sync_arrival.csv $(REPORTS_DIR)/sync_arrival_slow.txt \
	    $(REPORTS_DIR)/sync_arrival_fast.txt $(SYNC_FIRST_STAGES) $@
$(REPORTS_DIR)/sync_arrival_slow.txt $(REPORTS_DIR)/sync_arrival_fast.txt: $(REPORTS_DIR)/sync_arrival_%.txt: $(RESULTS_DIR)/final.def \
    scripts/sync_arrival.tcl scripts/corner_layout.tcl $(SDC_FILES) $(EXTRACTION_RULES)
	@rm -f $(REPORTS_DIR)/sync_arrival.txt
	$(call own_check,CORNER=$* ARRIVALS=$@,scripts/sync_arrival.tcl,sync_arrival_$*)

signoff-own: clock-report hold-area utilization sync-arrival test-sync-arrival power-breakdown test-power-breakdown

# the chip grid's landing points on the TopMetal1 straps, as sign-off's power sources
power-sources: signoff/power.toml
signoff/power.toml: $(RESULTS_DIR)/final.def scripts/power_sources.tcl
	$(call own_check,DEF=$(RESULTS_DIR)/final.def SOURCES=$@,scripts/power_sources.tcl,power_sources)

# static drop with the chip grid's landing points as sources
ir-drop: $(RESULTS_DIR)/final.odb flow/ir_drop.tcl signoff/power.toml
	$(call layout,flow/ir_drop.tcl,ir_drop)

# a picture of the final layout, about 800 pixels wide
layout-picture: $(REPORTS_DIR)/layout.png
$(REPORTS_DIR)/layout.png: $(RESULTS_DIR)/final.def scripts/layout_picture.tcl
	$(call own_check,QT_QPA_PLATFORM=offscreen DEF=$(RESULTS_DIR)/final.def PICTURE=$@,scripts/layout_picture.tcl,layout_picture)

# the picture that the documents show
doc-picture: doc/layout.png
doc/layout.png: $(REPORTS_DIR)/layout.png
	cp $< $@

# the whole sign-off: the layout to GDS, the sign-off command in its own folder, then the own scripts
# and checks; every part runs, and the target fails if any of them fails
# SIGNOFF_ARGS=--record renews runs/signoff.csv, whose figures later runs are held to
SIGNOFF_DIR := build/signoff/$(DESIGN_NAME)
# configuration, sign-off folder, results folder, own-scripts target, checks target
define whole_signoff
@run=failed; own=failed; checks=failed; \
signoff run $(1) -j $(NUM_CORES) --out $(2) $(SIGNOFF_ARGS) 2>&1 | tee $(3)/signoff_run.txt && run=passed; \
$(MAKE) -k $(4) 2>&1 | tee $(3)/signoff_own.txt && own=passed; \
$(MAKE) -k $(5) 2>&1 | tee $(3)/checks.txt && checks=passed; \
printf '%-28s %s\n' "sign-off command" $$run "own scripts ($(4))" $$own "checks" $$checks \
    | tee $(3)/signoff_summary.txt; \
[ $$run$$own$$checks = passedpassedpassed ]
endef

signoff: $(RESULTS_DIR)/final.gds signoff/power.toml
	$(call whole_signoff,signoff/$(DESIGN_NAME).toml,$(SIGNOFF_DIR),$(RESULTS_DIR),signoff-own,checks)

# excerpts of the last make signoff for the documents
doc-excerpts:
	RESULTS_DIR=$(RESULTS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) LOG_DIR=$(LOG_DIR) scripts/signoff_excerpts.sh

# the testbench and release 1.1's bench patch against release 1.3's (commit eca0e14), for the run
# record of release 1.4
.PHONY: bench-diff
bench-diff:
	{ echo "Written by make bench-diff: git diff eca0e14 -- tb/chabazite_tb.sv eco/tb.patch"; echo; \
	  git diff eca0e14 -- tb/chabazite_tb.sv eco/tb.patch; } > runs/release-1.4-bench.diff

# the placed netlist against the RTL
equivalence: $(RESULTS_DIR)/equivalence.pass
$(RESULTS_DIR)/equivalence.pass: $(STAMP_DIR)/equivalence.md5
	$(prove_equivalence)
	touch $@
$(STAMP_DIR)/equivalence.md5: $(RESULTS_DIR)/placed_functional.v $(RTL) $(LIB_FILES) tools/equivalence.yaml tools/tools.mk FORCE
	$(call stamp,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(RTL))

# constraints against the sign-off limits, on the placed layout
early: $(RESULTS_DIR)/placed.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/placed.def

clean:
	rm -rf $(RESULTS_DIR)

# hand-off to chip integration: layout, abstract, netlist, parasitics by corner, self-contained
# constraints by mode, timing views by mode and corner, the skew schedule and the figures of the
# integration notes; every part runs, and the target fails if any of them fails
LAYOUT_COMMIT := commit $(shell git rev-parse --short HEAD)$(shell git status --porcelain | grep -q . && echo ' with uncommitted changes')
TYPICAL_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SDC_FILE_func := $(SDC_FILES)
SDC_FILE_shift := $(SHIFT_SDC_FILE)

define handoff_timing
MODE=$(1) CORNER=$(2) OUT=$(3) sta -no_splash -exit scripts/handoff_timing.tcl > $(4) 2>&1
endef

define abstract_check
ABSTRACT=$(1) DEF=$(3) PIN_TABLE=doc/integration.rst \
    openroad -exit -no_init scripts/check_abstract.tcl > $(2) 2>&1
endef

# the hand-off rules of one layout, whose targets take the prefix $(1):
# $(2) hand-off folder, $(3) layout results, $(4) logs, $(5) modes, $(6) document tables,
# $(7) sign-off reports, $(8) what the summary calls the layout, and for a layout of its own
# $(9) its power sources and $(10) its scan chain report (release 1.0's if left empty)
define handoff_rules
.PHONY: $(1)handoff $(1)handoff-views $(1)handoff-schedule $(1)handoff-doc $(1)check-abstract
$(2)/%: private LOG_DIR := $(4)

$(1)handoff:
	@views=failed; clocks=failed; schedule=failed; abstract=failed; \
	$$(MAKE) --no-print-directory $(1)handoff-views && views=passed; \
	$$(MAKE) --no-print-directory -k $(1)clock-report && clocks=passed; \
	$$(MAKE) --no-print-directory $(1)handoff-schedule && schedule=passed; \
	$$(MAKE) --no-print-directory $(1)check-abstract && abstract=passed; \
	mkdir -p $(2)/reports; \
	{ echo "hand-off of the $(8) of $$(LAYOUT_COMMIT)"; \
	  printf '%-28s %s\n' "views and timing read-back" $$$$views "clock report" $$$$clocks \
	    "skew schedule" $$$$schedule "abstract check" $$$$abstract; } | tee $(2)/reports/summary.txt; \
	[ $$$$views$$$$clocks$$$$schedule$$$$abstract = passedpassedpassedpassed ]

$(1)handoff-views: $(2)/chabazite.gds $(2)/chabazite.lef $(2)/chabazite.v \
    $(foreach mode,$(5),$(foreach corner,slow fast,$(2)/chabazite_$(mode)_$(corner).lib $(2)/reports/timing_$(mode)_$(corner).txt)) \
    $(1)handoff-doc

$(2)/chabazite.gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# parasitics by corner, extracted from the final layout; the slow session also writes the abstract and netlist
$(2)/chabazite_slow.spef $(2)/chabazite.lef $(2)/chabazite.v &: $(3)/final.def scripts/handoff_views.tcl scripts/corner_layout.tcl \
    $(EXTRACTION_RULES) $(LIB_FILES) $(FAST_LIB_FILES)
	@mkdir -p $(2)/reports
	$$(call own_check,RESULTS_DIR=$(3) CORNER=slow OUT=$(2),scripts/handoff_views.tcl,handoff_views_slow)
$(2)/chabazite_fast.spef: $(3)/final.def scripts/handoff_views.tcl scripts/corner_layout.tcl $(EXTRACTION_RULES) $(LIB_FILES) $(FAST_LIB_FILES)
	@mkdir -p $(2)/reports
	$$(call own_check,RESULTS_DIR=$(3) CORNER=fast OUT=$(2),scripts/handoff_views.tcl,handoff_views_fast)

# constraints by mode, resolved on the final layout with both corners loaded
$(2)/chabazite_%.sdc $(2)/reports/constraints_%.txt: $(2)/chabazite_slow.spef $(2)/chabazite_fast.spef \
    scripts/handoff_constraints.tcl $(foreach mode,$(5),$(SDC_FILE_$(mode))) /opt/signoff/sdc.tcl
	$$(call own_check,RESULTS_DIR=$(3) MODE=$$* OUT=$(2),scripts/handoff_constraints.tcl,handoff_constraints_$$*)

# timing views by mode and corner, one session each
$(2)/chabazite_%.lib: $(2)/chabazite_slow.spef $(2)/chabazite_fast.spef $(foreach mode,$(5),$(2)/chabazite_$(mode).sdc) \
    scripts/handoff_timing_model.tcl
	$$(call own_check,RESULTS_DIR=$(3) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) OUT=$(2),scripts/handoff_timing_model.tcl,handoff_model_$$*)

# the hand-off netlist, parasitics and constraints alone in sta, against the session that wrote the constraints
$(2)/reports/timing_%.txt: $(2)/chabazite_slow.spef $(2)/chabazite_fast.spef $(2)/chabazite.v \
    $(foreach mode,$(5),$(2)/chabazite_$(mode).sdc $(2)/reports/constraints_$(mode).txt) scripts/handoff_timing.tcl
	@start=$$$$(date +%s); \
	$$(call handoff_timing,$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(2),$(4)/handoff_timing_$$*.log) \
	    || { tail -5 $(4)/handoff_timing_$$*.log; exit 1; }; \
	grep '^PASS' $(4)/handoff_timing_$$*.log; \
	echo "handoff_timing_$$*: $$$$(( $$$$(date +%s) - start )) s" >> $(4)/times.txt

# tables of the integration notes, copied into $(6)
$(2)/doc/scan_chains.rst: $(or $(10),$(REPORTS_DIR)/scan_chains.txt) $(2)/chabazite.v scripts/handoff_scan.tcl
	@mkdir -p $$(@D)
	HANDOFF_TARGET=$(1)handoff LAYOUT_COMMIT="$$(LAYOUT_COMMIT)" tclsh scripts/handoff_scan.tcl $(or $(10),$(REPORTS_DIR)/scan_chains.txt) $(2)/chabazite.v $$@
$(2)/doc/timing.rst: $(foreach mode,$(5),$(foreach corner,slow fast,$(2)/reports/timing_$(mode)_$(corner).txt)) $(7) \
    $(foreach mode,$(5),$(foreach corner,slow fast,$(2)/chabazite_$(mode)_$(corner).lib)) scripts/handoff_compare.tcl
	@mkdir -p $$(@D)
	HANDOFF_TARGET=$(1)handoff HANDOFF_MODES="$(5)" LAYOUT_COMMIT="$$(LAYOUT_COMMIT)" \
	    tclsh scripts/handoff_compare.tcl $(2)/reports $(3)/final.def $$@ $(7)

# static drop against the pitch at which the chip grid lands, power at the typical corner
# the power sources are read but not a prerequisite, since make would write them again from the layout
$(2)/doc/ir_drop.rst: $(3)/final.def $(2)/chabazite_func.sdc $(TYPICAL_LIB_FILES) $(EXTRACTION_RULES) $(7) \
    scripts/handoff_ir_drop.tcl
	@mkdir -p $$(@D)
	$$(call own_check,RESULTS_DIR=$(3) OUT=$(2) SOURCES=$(or $(9),signoff/power.toml) TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	    SIGNOFF_REPORTS="$(7)" HANDOFF_TARGET=$(1)handoff LAYOUT_COMMIT="$$(LAYOUT_COMMIT)",scripts/handoff_ir_drop.tcl,handoff_ir_drop)

$(1)handoff-doc: $(2)/doc/scan_chains.rst $(2)/doc/timing.rst $(2)/doc/ir_drop.rst
	@mkdir -p $(6)
	cp $$^ $(6)/

# the skew schedule from the clock report's views, which are read even where the report failed
$(1)handoff-schedule:
	@mkdir -p $(2)/doc $(6)
	HANDOFF_TARGET=$(1)handoff HANDOFF_MODES="$(5)" LAYOUT_COMMIT="$$(LAYOUT_COMMIT)" \
	    tclsh scripts/handoff_schedule.tcl $(3)/reports $(3)/final.def $(2)/chabazite_schedule.txt $(2)/doc/schedule.rst
	cp $(2)/doc/schedule.rst $(6)/

# the abstract against the floorplan and the pin table of the integration notes
$(1)check-abstract: $(2)/chabazite.lef
	@mkdir -p $(2)/reports
	@$$(call abstract_check,$$<,$(2)/reports/check_abstract.log,$(3)/final.def); \
	$$(call judge,$(2)/reports/check_abstract.log,ABSTRACT CHECK PASS)
endef

# release 1.0
HANDOFF_DIR := build/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
SIGNOFF_REPORTS := $(wildcard $(SIGNOFF_DIR)/report.json)
$(eval $(call handoff_rules,,$(HANDOFF_DIR),$(RESULTS_DIR),$(LOG_DIR),func shift,doc/handoff,$(SIGNOFF_REPORTS),layout))

.PHONY: test-abstract-check test-handoff-timing test-sync-arrival

# two bad inputs: the committed constraints, which source the sign-off command's SDC procedures, and the fast parasitics
# given as the slow ones
test-handoff-timing: $(HANDOFF_DIR)/chabazite_slow.spef $(HANDOFF_DIR)/chabazite_fast.spef $(HANDOFF_DIR)/chabazite_func.sdc \
    $(HANDOFF_DIR)/chabazite_shift.sdc $(HANDOFF_DIR)/chabazite.v $(HANDOFF_REPORTS)/constraints_func.txt
	@for case in sourced corner; do \
	    bad=$(HANDOFF_REPORTS)/timing_bad_$$case; \
	    rm -rf $$bad && mkdir -p $$bad/reports; \
	    cp $(HANDOFF_DIR)/chabazite.v $(HANDOFF_REPORTS)/constraints_func.txt $$bad/; \
	    mv $$bad/constraints_func.txt $$bad/reports/; \
	    if [ $$case = sourced ]; then \
	        cp $(SDC_FILE) $$bad/chabazite_func.sdc; cp $(HANDOFF_DIR)/chabazite_slow.spef $$bad/; \
	    else \
	        cp $(HANDOFF_DIR)/chabazite_func.sdc $$bad/; cp $(HANDOFF_DIR)/chabazite_fast.spef $$bad/chabazite_slow.spef; \
	    fi; \
	    echo "bad input: $$case"; \
	    $(call handoff_timing,func,slow,$$bad,$$bad/check.log); \
	    $(call expect_failure,tests/cases/handoff_timing_$$case.expected,$$bad/check.log) || exit 1; \
	done

test-abstract-check: $(HANDOFF_DIR)/chabazite.lef
	@mkdir -p $(HANDOFF_REPORTS)/abstract_bad
	@tclsh tests/cases/abstract_bad_pins.tcl $< $(HANDOFF_REPORTS)/abstract_bad/chabazite.lef
	@$(call abstract_check,$(HANDOFF_REPORTS)/abstract_bad/chabazite.lef,$(HANDOFF_REPORTS)/abstract_bad/check.log,$(RESULTS_DIR)/final.def); \
	$(call expect_failure,tests/cases/abstract_bad_pins.expected,$(HANDOFF_REPORTS)/abstract_bad/check.log)

# the configuration's corner tables against a copy of the figures whose figure for it is 1.0 ns
test-sync-arrival: $(REPORTS_DIR)/sync_arrival_slow.txt $(REPORTS_DIR)/sync_arrival_fast.txt scripts/sync_arrival_table.tcl \
    doc/sync_arrival.csv
	@rm -rf $(REPORTS_DIR)/sync_arrival_low_figure && mkdir -p $(REPORTS_DIR)/sync_arrival_low_figure
	@tclsh tests/cases/sync_arrival_low_figure.tcl $(SYNC_ARRIVAL_CONFIGURATION) 1.0 doc/sync_arrival.csv \
	    $(REPORTS_DIR)/sync_arrival_low_figure/figures.csv
	@tclsh scripts/sync_arrival_table.tcl $(SYNC_ARRIVAL_CONFIGURATION) $(REPORTS_DIR)/sync_arrival_low_figure/figures.csv \
	    $(REPORTS_DIR)/sync_arrival_slow.txt $(REPORTS_DIR)/sync_arrival_fast.txt $(SYNC_FIRST_STAGES) \
	    $(REPORTS_DIR)/sync_arrival_low_figure/sync_arrival.txt > $(REPORTS_DIR)/sync_arrival_low_figure/check.log 2>&1; \
	$(call expect_failure,tests/cases/sync_arrival_low_figure.expected,$(REPORTS_DIR)/sync_arrival_low_figure/check.log)

include tools/checks.mk
include checks/checks.mk
include ci.mk
include eco/eco.mk
include tb/saturation.mk
include configuration.mk
include g3/g3.mk
include g2/g2.mk
include s160/s160.mk
include lp/lp.mk
include checks/power.mk
include checks/compare.mk
include checks/power_estimate.mk
