RTL := $(sort $(wildcard rtl/*.sv))

include flow/settings.mk
include tools/tools.mk

export DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SDC_FILE NUM_CORES PLACE_DENSITY RESULTS_DIR REPORTS_DIR

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow equivalence early clean FORCE

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/grid.odb
place: $(RESULTS_DIR)/placed.def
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
$(STAMP_DIR)/synth.md5: tools/synth.tcl tools/tools.mk flow/settings.mk $(SDC_FILE) /opt/signoff/sdc.tcl $(RTL) $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(RTL))

# layout stages: each reads the database of the one before
STAGES := floorplan macros pins scan_cells grid place_initial scan_chains place
floorplan_INPUTS := $(RESULTS_DIR)/synth.v flow/queries.tcl $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
macros_INPUTS := $(RESULTS_DIR)/floorplan.odb flow/queries.tcl
pins_INPUTS := $(RESULTS_DIR)/macros.odb flow/queries.tcl
scan_cells_INPUTS := $(RESULTS_DIR)/pins.odb
grid_INPUTS := $(RESULTS_DIR)/scan_cells.odb
place_initial_INPUTS := $(RESULTS_DIR)/grid.odb flow/libraries.tcl $(LIB_FILES)
scan_chains_INPUTS := $(RESULTS_DIR)/place_initial.odb flow/libraries.tcl flow/queries.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(LIB_FILES)
place_INPUTS := $(RESULTS_DIR)/scan_chains.odb flow/libraries.tcl flow/queries.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(LIB_FILES)
place_OUTPUTS := $(RESULTS_DIR)/placed.odb $(RESULTS_DIR)/placed.def $(RESULTS_DIR)/placed.v $(RESULTS_DIR)/placed_functional.v

define layout_stage
$(or $($(1)_OUTPUTS),$(RESULTS_DIR)/$(1).odb) &: $(STAMP_DIR)/$(1).md5
	$$(call layout,flow/$(1).tcl,$(1))
$(STAMP_DIR)/$(1).md5: flow/$(1).tcl $($(1)_INPUTS) flow/settings.mk tools/tools.mk tools/layout.tcl FORCE
	$$(call stamp,$$(LAYOUT_VERSION))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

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
