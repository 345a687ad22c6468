# release 1.1: the reset bypass in scan mode, as an ECO on the routed database of release 1.0
# the patches apply to a copy of the sources, so the released build stays as it is
include tools/eco.mk

RELEASE_RESULTS := $(RESULTS_DIR)
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RESULTS := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RELEASED_RTL))
ECO_BENCH := $(ECO_SRC)/tb/chabazite_tb.sv

.PHONY: eco-source eco-synth

# a copy of the released RTL and bench with patches applied in order: folder, patches
define patched_copy
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
touch $(1)/applied
endef

eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RELEASED_RTL) tb/chabazite_tb.sv
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied

# the patched RTL through the released synthesis script: the netlist that the ECO is proved against
# (the stage runs in a make of its own whose results folder is the ECO's)
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) RTL="$(ECO_RTL)" synth

# the ECO's layout stages, on the routed database of release 1.0: the patch, placed and routed, then
# the repair in all three modes and the final database
export CAPTURE_SDC_FILE START_ODB
ECO_STAGES := patch final
ECO_BACK_END := eco/modes.tcl eco/placement.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) /opt/signoff/sdc.tcl \
    $(LIB_FILES) $(FAST_LIB_FILES) $(EXTRACTION_RULES)
eco_patch_INPUTS := $(RELEASE_RESULTS)/final.odb $(ECO_RESULTS)/start.ok $(ECO_BACK_END)
eco_final_INPUTS := $(ECO_RESULTS)/patch.odb $(ECO_BACK_END)
eco_final_OUTPUTS := $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v
ECO_STAGE_TARGETS := $(ECO_RESULTS)/patch.odb $(eco_final_OUTPUTS) $(foreach stage,$(ECO_STAGES),$(ECO_RESULTS)/stamps/eco_$(stage).md5)

$(ECO_STAGE_TARGETS): private RESULTS_DIR := $(ECO_RESULTS)
$(ECO_STAGE_TARGETS): private REPORTS_DIR := $(ECO_RESULTS)/reports
$(ECO_STAGE_TARGETS): private LOG_DIR := $(ECO_RESULTS)/logs
$(ECO_STAGE_TARGETS): private START_ODB := $(RELEASE_RESULTS)/final.odb

# the ECO starts only from release 1.0's layout as its release run wrote it: eco/release_1.0.md5 holds
# the checksums of that run's final DEF and netlist (md5sum, release run of commit ed955b3)
$(ECO_RESULTS)/start.ok: $(RELEASE_RESULTS)/final.def $(RELEASE_RESULTS)/final.v eco/release_1.0.md5
	@mkdir -p $(@D)
	md5sum -c eco/release_1.0.md5 > $@.log || { cat $@.log; exit 1; }
	cp $@.log $@

define eco_stage
$(or $(eco_$(1)_OUTPUTS),$(ECO_RESULTS)/$(1).odb) &: $(ECO_RESULTS)/stamps/eco_$(1).md5
	$$(call layout,eco/$(1).tcl,eco_$(1))
$(ECO_RESULTS)/stamps/eco_$(1).md5: eco/$(1).tcl $(eco_$(1)_INPUTS) flow/settings.mk tools/tools.mk tools/eco.mk tools/layout.tcl tools/layout_steps.tcl FORCE
	$$(call stamp,$$(LAYOUT_VERSION))
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

.PHONY: eco-patch eco-final eco-gds
eco-patch: $(ECO_RESULTS)/patch.odb
eco-final: $(ECO_RESULTS)/final.def

# release 1.1's layout must stay as its release build wrote it whatever changes in the shared scripts:
# eco/release_1.1.md5 holds the checksums of the final DEF and netlist of a clean checkout of 12a8296
# at eight threads, checked before the GDS and before sign-off judges
$(ECO_RESULTS)/release_1.1.ok: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v eco/release_1.1.md5
	md5sum -c eco/release_1.1.md5 > $@.log || { cat $@.log; exit 1; }
	cp $@.log $@

# hold repair of the ECO aims at this slack; nothing is added where every scene meets it
ECO_HOLD_MARGIN := 0.0
# percent: sign-off's slow corner scales the extracted capacitance by 1.12
ECO_CAP_MARGIN := 12
export ECO_HOLD_MARGIN ECO_CAP_MARGIN

# the ECO's GDS, merged as the released one
eco-gds: $(ECO_RESULTS)/release_1.1.ok $(ECO_RESULTS)/final.gds
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS)
	klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd cells="$(CELL_GDS)" -rd def=$< -rd top=$(DESIGN_NAME) -rd out=$@ \
	    > $(ECO_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1; }

# own scripts on the ECO's layout, in all three modes
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_CLOCK_VIEWS := $(foreach mode,func shift capture,slow_$(mode) fast_$(mode))
.PHONY: eco-clock-report eco-hold-area eco-utilization eco-sync-arrival eco-signoff-own eco-checks signoff-eco

eco-clock-report: $(ECO_REPORTS)/clock_schedule.txt
$(ECO_REPORTS)/clock_schedule.txt: $(foreach view,$(ECO_CLOCK_VIEWS),$(ECO_REPORTS)/clock_$(view).txt)
	for view in $(ECO_CLOCK_VIEWS); do echo "$$view"; cat $(ECO_REPORTS)/clock_$$view.txt; echo; done > $@
$(ECO_REPORTS)/clock_%.txt: $(ECO_RESULTS)/final.def scripts/clock_report.tcl scripts/corner_layout.tcl flow/schedule.tcl $(SCHEDULE_TABLE) $(SDC_FILE) $(SHIFT_SDC_FILE) \
    $(CAPTURE_SDC_FILE) $(EXTRACTION_RULES)
	@rm -f $(ECO_REPORTS)/clock_schedule.txt
	$(call own_check,RESULTS_DIR=$(ECO_RESULTS) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)),scripts/clock_report.tcl,eco_clock_$*)

eco-hold-area: $(ECO_REPORTS)/hold_area.txt
$(ECO_REPORTS)/hold_area.txt: $(ECO_RESULTS)/final.def scripts/hold_area.tcl
	$(call own_check,RESULTS_DIR=$(ECO_RESULTS),scripts/hold_area.tcl,eco_hold_area)

eco-utilization: $(ECO_REPORTS)/utilization_final.txt
$(ECO_REPORTS)/utilization_final.txt: $(ECO_RESULTS)/final.def scripts/utilization.tcl
	$(call own_check,RESULTS_DIR=$(ECO_RESULTS) STAGE=final,scripts/utilization.tcl,eco_utilization_final)

eco-sync-arrival: $(ECO_REPORTS)/sync_arrival.txt
$(ECO_REPORTS)/sync_arrival.txt: $(ECO_REPORTS)/sync_arrival_slow.txt $(ECO_REPORTS)/sync_arrival_fast.txt scripts/sync_arrival_table.tcl \
    doc/sync_arrival.csv
	@rm -f $@
	tclsh scripts/sync_arrival_table.tcl eco doc/sync_arrival.csv $(ECO_REPORTS)/sync_arrival_slow.txt $(ECO_REPORTS)/sync_arrival_fast.txt \
	    $(SYNC_FIRST_STAGES) $@
$(ECO_REPORTS)/sync_arrival_slow.txt $(ECO_REPORTS)/sync_arrival_fast.txt: $(ECO_REPORTS)/sync_arrival_%.txt: $(ECO_RESULTS)/final.def \
    scripts/sync_arrival.tcl scripts/corner_layout.tcl $(SDC_FILE) $(EXTRACTION_RULES)
	@rm -f $(ECO_REPORTS)/sync_arrival.txt
	$(call own_check,RESULTS_DIR=$(ECO_RESULTS) CORNER=$* ARRIVALS=$@,scripts/sync_arrival.tcl,eco_sync_arrival_$*)

eco-signoff-own: eco-clock-report eco-hold-area eco-utilization eco-sync-arrival

# the own checks on the ECO's final netlist, and the bench under synchronizer uncertainty on the patched
# sources; the chains are those of release 1.0. The frozen check holds the ECO to release 1.0's floorplan.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_VARIABLES := CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NETLIST=$(ECO_RESULTS)/final.v \
    FUNCTIONAL_NETLIST=$(ECO_RESULTS)/final.v RESET_NETLIST=$(ECO_RESULTS)/final.v RTL="$(ECO_RTL)" \
    BENCH_FILES="model/cfr_model.sv $(ECO_BENCH)" SYNC_ARRIVAL_CONFIGURATION=eco
eco-checks: $(ECO_RESULTS)/final.def $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARIABLES) check-reset check-scan check-scan-reset \
	    check-uncertainty test-scan-reset-check

# the ECO's sign-off, as make signoff does it for release 1.0
ECO_SIGNOFF_DIR := build/signoff/$(DESIGN_NAME)_eco
signoff-eco: $(ECO_RESULTS)/release_1.1.ok $(ECO_RESULTS)/final.gds $(ECO_SRC)/applied signoff/power.toml eco-synth
	$(call whole_signoff,signoff/$(DESIGN_NAME)_eco.toml,$(ECO_SIGNOFF_DIR),$(ECO_RESULTS),eco-signoff-own,eco-checks)
include eco/handoff.mk

# excerpts of the last make signoff-eco for the documents
.PHONY: eco-doc-excerpts
eco-doc-excerpts:
	RESULTS_DIR=$(ECO_RESULTS) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) LOG_DIR=$(LOG_DIR) EXCERPT_DIR=doc/signoff-1.1 \
	    UTILIZATION_STAGES=final MODES="func shift capture" LOG_PREFIX=eco_ SIGNOFF_TARGET="make signoff-eco" \
	    scripts/signoff_excerpts.sh
