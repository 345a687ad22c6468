# power of a layout stage before routing, at the typical corner
ESTIMATE_STAGE ?= cts
ESTIMATE_DEF ?= $(RESULTS_DIR)/$(ESTIMATE_STAGE).def
ESTIMATE_DIR ?= $(RESULTS_DIR)/estimate_$(ESTIMATE_STAGE)
TYPICAL_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
WORKLOAD_PLUSARGS := +test=workload +seed=1

# the power script on a trace: trace, bench log, simulator's exit code, folder, log
define power_estimate_run
DEF=$(ESTIMATE_DEF) ESTIMATE_STAGE=$(ESTIMATE_STAGE) TRACE=$(1) BENCH_LOG=$(2) SIMULATION_STATUS=$(3) ESTIMATE_DIR=$(4) \
    TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" openroad -exit -no_init -threads 4 scripts/power_estimate.tcl > $(5) 2>&1
endef

# The DEF is read as it stands and is not a prerequisite, since its stamp would run the layout again.
.PHONY: power-estimate test-power-estimate
power-estimate:
	$(need_simulator)
	@mkdir -p $(ESTIMATE_DIR)/simulation
	@rm -f $(ESTIMATE_DIR)/times.txt

	@start=$$(date +%s); \
	DEF=$(ESTIMATE_DEF) NETLIST=$(ESTIMATE_DIR)/netlist.v LIB_FILES="$(TYPICAL_LIB_FILES)" \
	    openroad -exit -no_init -threads 4 scripts/stage_netlist.tcl > $(ESTIMATE_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(ESTIMATE_DIR)/netlist.log; exit 1; }; \
	echo "netlist of $(ESTIMATE_DEF): $$(( $$(date +%s) - start )) s" | tee -a $(ESTIMATE_DIR)/times.txt

	@printf '%s\n' $(MODEL_FILES) $(ESTIMATE_DIR)/netlist.v $(BENCH_FILES) > $(ESTIMATE_DIR)/simulation/files.f
	@start=$$(date +%s); \
	$(call SIMULATE_TRACED,$(ESTIMATE_DIR)/simulation/files.f,chabazite_tb,1,$(WORKLOAD_PLUSARGS) $(BENCH_PLUSARGS),$(ESTIMATE_DIR)/simulation/workload.vcd) \
	    > $(ESTIMATE_DIR)/simulation/workload.log 2>&1; \
	echo $$? > $(ESTIMATE_DIR)/simulation/status; \
	echo "workload simulation, $(WORKLOAD_PLUSARGS) $(BENCH_PLUSARGS): $$(( $$(date +%s) - start )) s" | tee -a $(ESTIMATE_DIR)/times.txt

	@start=$$(date +%s); \
	$(call power_estimate_run,$(ESTIMATE_DIR)/simulation/workload.vcd,$(ESTIMATE_DIR)/simulation/workload.log,$$(cat $(ESTIMATE_DIR)/simulation/status),$(ESTIMATE_DIR),$(ESTIMATE_DIR)/power_estimate.log); \
	$(call judge,$(ESTIMATE_DIR)/power_estimate.log,POWER ESTIMATE PASS); \
	echo "power on the estimates: $$(( $$(date +%s) - start )) s" | tee -a $(ESTIMATE_DIR)/times.txt

# bad input: the passing workload run's log with the trace of another design, which annotates no pin
test-power-estimate:
	@test -f $(ESTIMATE_DIR)/simulation/workload.log || { echo "FAIL: no workload run in $(ESTIMATE_DIR), run make power-estimate first"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)/other_design
	@tclsh tests/cases/power_estimate_other_design.tcl $(ESTIMATE_DIR)/simulation/workload.log $(ESTIMATE_DIR)/other_design/other.vcd
	@$(call power_estimate_run,$(ESTIMATE_DIR)/other_design/other.vcd,$(ESTIMATE_DIR)/simulation/workload.log,0,$(ESTIMATE_DIR)/other_design,$(ESTIMATE_DIR)/other_design/check.log); \
	$(call expect_failure,tests/cases/power_estimate_other_design.expected,$(ESTIMATE_DIR)/other_design/check.log)

# in a configuration's own make, with its results folder, settings and bench
define power_estimate_configuration
.PHONY: $(1)-power-estimate $(1)-test-power-estimate
$(1)-power-estimate $(1)-test-power-estimate: $(1)-%: $$($(2)_SRC)/applied
	$$($(2)_MAKE) $$($(2)_CHECK_VARIABLES) $$*
endef
$(eval $(call power_estimate_configuration,s160,S160))
$(eval $(call power_estimate_configuration,lp,LP))
