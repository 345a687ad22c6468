CHECKS_DIR := build/checks
CHECK_DEF ?= $(RESULTS_DIR)/placed.def
SCAN_NETLIST ?= $(RESULTS_DIR)/placed.v
FUNCTIONAL_NETLIST ?= $(RESULTS_DIR)/placed_functional.v
SCAN_CHAIN_LIST ?= $(REPORTS_DIR)/scan_chains.txt
XCHECK_SEEDS ?= 1 2 3
# clock periods of the testbench and xcheck_tb runs, which a speed grade sets and the released runs leave
# empty: +period_ns= sets clk_smp, and +mod_period_ns= sets the clk_mod of xcheck_tb
BENCH_PLUSARGS ?=
ROUTING_SETTINGS ?= flow/libraries.tcl

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MODEL_FILES = $(GATE_SIMULATION_OPTIONS) +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: checks check-floorplan check-reset check-scan check-scan-reset check-uncertainty
.PHONY: checks-bad-input test-floorplan-check test-floorplan-routed-check test-reset-check test-scan-check test-scan-reset-check test-uncertainty-check

checks: check-floorplan check-reset check-scan check-uncertainty
checks-bad-input: test-floorplan-check test-floorplan-routed-check test-reset-check test-scan-check test-uncertainty-check

# the floorplan check reads a placed or routed DEF, since OpenROAD cannot read the database of the layout steps
define floorplan_check
PLACED_DEF=$(1) SYNTH_NETLIST=$(RESULTS_DIR)/synth.v SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) ROUTING_SETTINGS=$(ROUTING_SETTINGS) \
    openroad -exit -no_init -threads 4 checks/check_floorplan.tcl > $(2) 2>&1
endef

# a run that passes only with exit code 0 and its own PASS line: log, pass line
define judge
status=$$?; grep -E '^(PASS|FAIL|XCHECK|SCAN SHIFT|RESET IN TEST|FLOORPLAN CHECK|PORT COMPARISON)' $(1) || tail -5 $(1); \
if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then echo "FAIL: see $(1)"; exit 1; fi
endef

# a bad input passes only where the check failed with every expected line: expected lines, log
define expect_failure
status=$$?; grep -E '^(PASS|FAIL|XCHECK|SCAN SHIFT|RESET IN TEST|FLOORPLAN CHECK|PORT COMPARISON)' $(2) || tail -5 $(2); \
if [ $$status -eq 0 ]; then echo "FAIL: the check passed a bad input, see $(2)"; exit 1; fi; \
while IFS= read -r line; do \
    grep -qF -- "$$line" $(2) || { echo "FAIL: missing from $(2): $$line"; exit 1; }; \
done < $(1); \
echo "PASS: the check failed on the bad input as expected"
endef

define need_simulator
@test -n '$(value SIMULATE)' || { echo "FAIL: SIMULATE is not defined, the simulator's make file is not included"; exit 1; }
endef

chain_lengths = $$(awk '/^chain / {printf "+length%d=%d ", $$2, $$4}' $(1))

check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@$(call floorplan_check,$(CHECK_DEF),$(CHECKS_DIR)/floorplan.log); \
	$(call judge,$(CHECKS_DIR)/floorplan.log,FLOORPLAN CHECK PASS)

test-floorplan-check:
	@mkdir -p $(CHECKS_DIR)/floorplan_bad
	@PLACED_DEF=$(CHECK_DEF) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) BAD_DEF=$(CHECKS_DIR)/floorplan_bad/placed.def \
	    openroad -exit -no_init tests/cases/floorplan_bad_layout.tcl > $(CHECKS_DIR)/floorplan_bad/edit.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/floorplan_bad/edit.log; exit 1; }
	@$(call floorplan_check,$(CHECKS_DIR)/floorplan_bad/placed.def,$(CHECKS_DIR)/floorplan_bad/check.log); \
	$(call expect_failure,tests/cases/floorplan_bad_layout.expected,$(CHECKS_DIR)/floorplan_bad/check.log)

# chain links through hold delay cells, broken on the final DEF or another routed one given as CHECK_DEF
test-floorplan-routed-check: CHECK_DEF = $(RESULTS_DIR)/final.def
test-floorplan-routed-check:
	@mkdir -p $(CHECKS_DIR)/floorplan_routed_bad
	@ROUTED_DEF=$(CHECK_DEF) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) BAD_DEF=$(CHECKS_DIR)/floorplan_routed_bad/final.def \
	    openroad -exit -no_init tests/cases/floorplan_broken_delay_link.tcl > $(CHECKS_DIR)/floorplan_routed_bad/edit.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/floorplan_routed_bad/edit.log; exit 1; }
	@$(call floorplan_check,$(CHECKS_DIR)/floorplan_routed_bad/final.def,$(CHECKS_DIR)/floorplan_routed_bad/check.log); \
	$(call expect_failure,tests/cases/floorplan_broken_delay_link.expected,$(CHECKS_DIR)/floorplan_routed_bad/check.log)

# reset: the placed functional netlist at each seed, and the RTL
check-reset:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(MODEL_FILES) $(FUNCTIONAL_NETLIST) checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck_netlist.f
	@printf '%s\n' $(MODEL_FILES) $(RTL) checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck_rtl.f
	@for seed in $(XCHECK_SEEDS); do \
	    echo "netlist, seed $$seed"; \
	    $(call SIMULATE,$(CHECKS_DIR)/xcheck_netlist.f,xcheck_tb,$$seed,$(BENCH_PLUSARGS)) > $(CHECKS_DIR)/xcheck_netlist_$$seed.log 2>&1; \
	    $(call judge,$(CHECKS_DIR)/xcheck_netlist_$$seed.log,XCHECK PASS); \
	done
	@echo "RTL, seed $(firstword $(XCHECK_SEEDS))"; \
	$(call SIMULATE,$(CHECKS_DIR)/xcheck_rtl.f,xcheck_tb,$(firstword $(XCHECK_SEEDS)),$(BENCH_PLUSARGS)) > $(CHECKS_DIR)/xcheck_rtl.log 2>&1; \
	$(call judge,$(CHECKS_DIR)/xcheck_rtl.log,XCHECK PASS)

test-reset-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/reset_bad
	@tclsh tests/cases/xcheck_broken_reset.tcl $(FUNCTIONAL_NETLIST) $(CHECKS_DIR)/reset_bad/placed_functional.v
	@printf '%s\n' $(MODEL_FILES) $(CHECKS_DIR)/reset_bad/placed_functional.v checks/xcheck_tb.sv > $(CHECKS_DIR)/reset_bad/files.f
	@$(call SIMULATE,$(CHECKS_DIR)/reset_bad/files.f,xcheck_tb,1,$(BENCH_PLUSARGS)) > $(CHECKS_DIR)/reset_bad/check.log 2>&1; \
	$(call expect_failure,tests/cases/xcheck_broken_reset.expected,$(CHECKS_DIR)/reset_bad/check.log)

# scan shift through every chain of the stitched netlist, with the lengths of the chain list
check-scan:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(MODEL_FILES) $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift.f
	@$(call SIMULATE,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,1,$(call chain_lengths,$(SCAN_CHAIN_LIST))) > $(CHECKS_DIR)/scan_shift.log 2>&1; \
	$(call judge,$(CHECKS_DIR)/scan_shift.log,SCAN SHIFT PASS)

test-scan-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@tclsh tests/cases/scan_shift_bad_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(CHECKS_DIR)/scan_bad/placed.v
	@printf '%s\n' $(MODEL_FILES) $(CHECKS_DIR)/scan_bad/placed.v checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_bad/files.f
	@$(call SIMULATE,$(CHECKS_DIR)/scan_bad/files.f,scan_shift_tb,1,$(call chain_lengths,$(SCAN_CHAIN_LIST))) > $(CHECKS_DIR)/scan_bad/check.log 2>&1; \
	$(call expect_failure,tests/cases/scan_shift_bad_chains.expected,$(CHECKS_DIR)/scan_bad/check.log)

# resets in scan mode: each reset input must clear, through the chains, exactly the registers that it
# clears in functional mode, as traced on the synthesized netlist of release 1.0
RESET_REFERENCE ?= $(RESULTS_DIR)/synth.v
RESET_NETLIST ?= $(RESULTS_DIR)/final.v
RESET_CHAIN_LIST ?= $(SCAN_CHAIN_LIST)

# the registers of each reset input, then the run: netlist, folder
define scan_reset_run
tclsh checks/scan_reset_sets.tcl $(RESET_REFERENCE) $(firstword $(LIB_FILES)) $(RESET_CHAIN_LIST) $(2)/expected.txt \
    > $(2)/sets.log 2>&1 || { tail -5 $(2)/sets.log; exit 1; }; \
printf '%s\n' $(MODEL_FILES) $(1) checks/scan_reset_tb.sv > $(2)/files.f; \
$(call SIMULATE,$(2)/files.f,scan_reset_tb,1,$(call chain_lengths,$(RESET_CHAIN_LIST)) +expected=$(2)/expected.txt) > $(2)/check.log 2>&1
endef

check-scan-reset:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan_reset
	@$(call scan_reset_run,$(RESET_NETLIST),$(CHECKS_DIR)/scan_reset); \
	$(call judge,$(CHECKS_DIR)/scan_reset/check.log,RESET IN TEST PASS)

# the bad input's expected lines: release 1.1's netlists have five clk_ring registers behind the
# bypass, the mended ring node's six (reload_sent)
SCAN_RESET_BAD_EXPECTED ?= tests/cases/scan_reset_missing_bypass.expected
test-scan-reset-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan_reset_bad
	@tclsh tests/cases/scan_reset_missing_bypass.tcl $(RESET_NETLIST) $(CHECKS_DIR)/scan_reset_bad/final.v
	@$(call scan_reset_run,$(CHECKS_DIR)/scan_reset_bad/final.v,$(CHECKS_DIR)/scan_reset_bad); \
	$(call expect_failure,$(SCAN_RESET_BAD_EXPECTED),$(CHECKS_DIR)/scan_reset_bad/check.log)

# the bench's runs with CFR_SYNC_UNCERTAINTY, where every synchronizer input arrives after a delay of up
# to the configuration's arrival figure and may take one clk cycle more. +sync_slack=1 widens by that
# cycle the bench's latency limits that rest on a synchronizer. The runs go UNCERTAINTY_JOBS at a time on
# one thread each, and the table gives the failing seeds of each test.
UNCERTAINTY_SEEDS ?= $(shell seq 1 64)
UNCERTAINTY_JOBS ?= 4
UNCERTAINTY_RUNS ?= resets reset_sweep_config reset_sweep_crossing single_domain carrier_join swap underrun \
    workload peaks isolated_peak threshold_step threshold_idle transfer_leave swap_after_unarmed_swap \
    swap_under_smp_reset ring_reset_after_reload ring_reset_write_gate
BENCH_FILES := model/cfr_model.sv tb/chabazite_tb.sv
# the synchronizer model, bound into the synchronizers of the RTL where CFR_SYNC_UNCERTAINTY is defined,
# and the file list of a run with it
SYNC_MODEL := tb/cfr_sync_model.sv
UNCERTAINTY_FILES = +define+CFR_SYNC_UNCERTAINTY $(MODEL_FILES) $(RTL) $(SYNC_MODEL) $(BENCH_FILES)

# the model's arrival figure and aperture, from the configuration's row of the specification's table
SYNC_FIGURES = $(shell awk -F, -v name=$(SYNC_ARRIVAL_CONFIGURATION) '$$1 == name {print $$(NF - 1), $$NF}' doc/sync_arrival.csv)
SYNC_PLUSARGS = +sync_arrival_ns=$(word 1,$(SYNC_FIGURES)) +sync_aperture_ns=$(word 2,$(SYNC_FIGURES))
define need_sync_figures
@[ "$(words $(SYNC_FIGURES))" = 2 ] || { echo "FAIL: no arrival figure and aperture for $(SYNC_ARRIVAL_CONFIGURATION) in doc/sync_arrival.csv"; exit 1; }
@echo "synchronizer model of $(SYNC_ARRIVAL_CONFIGURATION): $(SYNC_PLUSARGS)"
endef

# a bench log that holds BENCH PASS and no BENCH FAIL: log
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

# a bench run that passes only with exit code 0, BENCH PASS and no BENCH FAIL: file list, log, seed, plusargs
define bench_run
$(call SIMULATE,$(1),chabazite_tb,$(3),+seed=$(3) +sync_slack=1 $(SYNC_PLUSARGS) $(4) $(BENCH_PLUSARGS)) > $(2) 2>&1 \
    && $(call bench_passed,$(2))
endef

# one run of the sweep: folder, test, seed
define uncertainty_run
log=$(1)/$(2)_$(3).log; \
if $(call bench_run,$(1)/files.f,$$log,$(3),+test=$(2)); then echo "PASS $(2) $(3)"; \
elif grep -q '^BENCH \(PASS\|FAIL\)' $$log; then echo "FAIL $(2) $(3) $$(grep -m 1 '^BENCH FAIL' $$log)"; \
else echo "FAIL $(2) $(3) no verdict, see $$log"; fi
endef

check-uncertainty: SIMULATION_THREADS = 1
check-uncertainty:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)/uncertainty
	@printf '%s\n' $(UNCERTAINTY_FILES) > $(CHECKS_DIR)/uncertainty/files.f
	@start=$$(date +%s); rm -f $(CHECKS_DIR)/uncertainty/results.txt; \
	for seed in $(UNCERTAINTY_SEEDS); do \
	    for run in $(UNCERTAINTY_RUNS); do \
	        while [ $$(jobs -rp | wc -l) -ge $(UNCERTAINTY_JOBS) ]; do wait -n; done; \
	        ( $(call uncertainty_run,$(CHECKS_DIR)/uncertainty,$${run},$${seed}) ) >> $(CHECKS_DIR)/uncertainty/results.txt & \
	    done; \
	done; \
	wait; \
	total=$$(grep -c '^\(PASS\|FAIL\) ' $(CHECKS_DIR)/uncertainty/results.txt); \
	failed=$$(grep -c '^FAIL ' $(CHECKS_DIR)/uncertainty/results.txt); \
	{ echo "uncertainty runs, seeds $(firstword $(UNCERTAINTY_SEEDS)) to $(lastword $(UNCERTAINTY_SEEDS)), bench plusargs: $(or $(BENCH_PLUSARGS),none)"; \
	  printf '%-22s %-6s %s\n' test failed "failing seeds"; \
	  for run in $(UNCERTAINTY_RUNS); do \
	      seeds=$$(awk -v run=$$run '$$1 == "FAIL" && $$2 == run {print $$3}' $(CHECKS_DIR)/uncertainty/results.txt | sort -n | tr '\n' ' '); \
	      printf '%-22s %-6s %s\n' $$run $$(echo $$seeds | wc -w) "$${seeds:-none}"; \
	  done; } > $(CHECKS_DIR)/uncertainty/table.txt; \
	grep '^FAIL ' $(CHECKS_DIR)/uncertainty/results.txt | sort -k2,2 -k3,3n | head -40; \
	cat $(CHECKS_DIR)/uncertainty/table.txt; \
	echo "uncertainty runs: $$(( $$(date +%s) - start )) s"; \
	expected=$$(( $(words $(UNCERTAINTY_SEEDS)) * $(words $(UNCERTAINTY_RUNS)) )); \
	if [ $$total -ne $$expected ]; then echo "UNCERTAINTY FAIL: $$total of $$expected runs reported"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "UNCERTAINTY FAIL: $$failed of $$total runs"; exit 1; fi; \
	echo "UNCERTAINTY PASS: $$total runs"

# the directed cases of tests/sync_cases.txt for one configuration: each runs with its named changes
# late and no others, or with named synchronizers at the whole arrival figure, and passes where the bench
# passes and every named change was reached and every named synchronizer saw a change
SYNC_CASES ?= tests/sync_cases.txt
SYNC_CASE_SET ?=

define sync_case_runs
start=$$(date +%s); failed=0; total=0; \
while read -r name configuration test seed changes extra; do \
    case "$$name" in ''|'#'*) continue;; esac; \
    [ "$$configuration" = "$(2)" ] || continue; \
    total=$$((total + 1)); log=$(1)/$$name.log; \
    named=$$(echo "$$changes" | tr ',' '\n' | grep -c .); \
    if ( $(call bench_run,$(1)/files.f,$$log,$$seed,+test=$$test +sync_trace +sync_late=$$changes $$extra) ) < /dev/null; then \
        reached=$$(( $$(grep -c '^SYNC \(LATE\|ON TIME\) ' $$log) + $$(grep -c '^SYNC MAX .* ns, [1-9][0-9]* changes' $$log) )); \
        if [ "$$reached" -eq "$$named" ]; then echo "PASS $$name: $$named named changes reached"; \
        else failed=$$((failed + 1)); echo "FAIL $$name: $$reached of $$named named changes reached, see $$log"; fi; \
    else \
        failed=$$((failed + 1)); echo "FAIL $$name: see $$log"; grep -m 3 '^BENCH FAIL' $$log; \
    fi; \
done < $(3); \
echo "directed cases: $$(( $$(date +%s) - start )) s"; \
if [ $$total -eq 0 ]; then echo "SYNC CASES FAIL: no case for $(2) in $(3)"; exit 1; fi; \
if [ $$failed -ne 0 ]; then echo "SYNC CASES FAIL: $$failed of $$total cases"; exit 1; fi; \
echo "SYNC CASES PASS: $$total cases"
endef

.PHONY: check-sync-cases test-sync-cases
check-sync-cases:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)/sync_cases
	@printf '%s\n' $(UNCERTAINTY_FILES) > $(CHECKS_DIR)/sync_cases/files.f
	@$(call sync_case_runs,$(CHECKS_DIR)/sync_cases,$(SYNC_CASE_SET),$(SYNC_CASES))

# bad inputs: a case whose named change is never reached, one whose named synchronizer does not exist, and
# one whose bench fails (rst_ring_n of 5 ns)
test-sync-cases:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)/sync_cases_bad
	@printf '%s\n' $(UNCERTAINTY_FILES) > $(CHECKS_DIR)/sync_cases_bad/files.f
	@printf '%s\n' 'unreached bad resets 1 chabazite_tb.dut.u_ring_node.u_sync_request@100000' \
	    'unreached_max bad resets 1 chabazite_tb.dut.u_ring_node.u_sync_missing@max' \
	    'short_reset bad reset_sweep_config 1 chabazite_tb.dut.u_reset_sync_ring@1 +ring_reset_ns=5' \
	    > $(CHECKS_DIR)/sync_cases_bad/cases.txt
	@( $(call sync_case_runs,$(CHECKS_DIR)/sync_cases_bad,bad,$(CHECKS_DIR)/sync_cases_bad/cases.txt) ) \
	    > $(CHECKS_DIR)/sync_cases_bad/check.log 2>&1; \
	$(call expect_failure,tests/cases/sync_cases_bad.expected,$(CHECKS_DIR)/sync_cases_bad/check.log)

# directed cases of release 1.5's gated units, on the sources in GATED_UNIT_SOURCES
GATED_UNIT_SOURCES ?= rtl

# file list of a unit run: folder, sources folder, files, bench
define unit_case_files
printf '%s\n' $(MODEL_FILES) $(addprefix $(2)/,$(3)) $(4) > $(1)/files.f
endef

# the gated peak scaler beside the weight formula, with samples at, just under and just over each
# threshold: the flag is the power comparison, every flagged sample gets its weight and a sample below
# the threshold leaves the weight register as it was
PEAK_SCALE_FILES := cfr_clock_gate.sv cfr_peak_detect.sv cfr_peak_scale.sv
.PHONY: check-peak-scale test-peak-scale-check
check-peak-scale:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/peak_scale
	@$(call unit_case_files,$(CHECKS_DIR)/peak_scale,$(GATED_UNIT_SOURCES),$(PEAK_SCALE_FILES),checks/peak_scale_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/peak_scale/files.f,peak_scale_tb,1,) > $(CHECKS_DIR)/peak_scale/run.log 2>&1; \
	$(call judge,$(CHECKS_DIR)/peak_scale/run.log,PEAK SCALE PASS)

# bad input: each gated stage opened one cycle late, by the flag of the sample behind it
test-peak-scale-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/peak_scale_bad
	@cp $(addprefix $(GATED_UNIT_SOURCES)/,$(PEAK_SCALE_FILES)) $(CHECKS_DIR)/peak_scale_bad/
	@sed -i 's/assign stage_enable = {flag_delay, candidate};/assign stage_enable = {flag_delay[GATED_STAGES-3:0], candidate, candidate};/' \
	    $(CHECKS_DIR)/peak_scale_bad/cfr_peak_scale.sv
	@grep -q 'candidate, candidate}' $(CHECKS_DIR)/peak_scale_bad/cfr_peak_scale.sv || { echo "FAIL: the bad input was not made"; exit 1; }
	@$(call unit_case_files,$(CHECKS_DIR)/peak_scale_bad,$(CHECKS_DIR)/peak_scale_bad,$(PEAK_SCALE_FILES),checks/peak_scale_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/peak_scale_bad/files.f,peak_scale_tb,1,) > $(CHECKS_DIR)/peak_scale_bad/run.log 2>&1; \
	$(call expect_failure,tests/cases/peak_scale_late_enable.expected,$(CHECKS_DIR)/peak_scale_bad/run.log)

# a carrier buffer written at random with random start flags through all 256 entries many times,
# whose samples must come out in order with their own flags, and the threshold controller's error
# windows against the charges of random peaks with random shares
CARRIER_BUFFER_FILES := cfr_sync.sv cfr_clock_gate.sv cfr_sram_2p.sv cfr_carrier_buffer.sv
THRESHOLD_CTRL_FILES := cfr_clock_gate.sv cfr_threshold_ctrl.sv
.PHONY: check-carrier-buffer test-carrier-buffer-check check-threshold-ctrl test-threshold-ctrl-check

check-carrier-buffer:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/carrier_buffer
	@$(call unit_case_files,$(CHECKS_DIR)/carrier_buffer,$(GATED_UNIT_SOURCES),$(CARRIER_BUFFER_FILES),checks/carrier_buffer_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/carrier_buffer/files.f,carrier_buffer_tb,1,) > $(CHECKS_DIR)/carrier_buffer/run.log 2>&1; \
	$(call judge,$(CHECKS_DIR)/carrier_buffer/run.log,CARRIER BUFFER PASS)

# bad input: every start flag of a group written on every write into the group
test-carrier-buffer-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/carrier_buffer_bad
	@cp $(addprefix $(GATED_UNIT_SOURCES)/,$(CARRIER_BUFFER_FILES)) $(CHECKS_DIR)/carrier_buffer_bad/
	@sed -i "s/if (write_address\[4:0\] == 5'(k % 32)) begin/if (1'b1) begin/" $(CHECKS_DIR)/carrier_buffer_bad/cfr_carrier_buffer.sv
	@grep -q "if (1'b1) begin" $(CHECKS_DIR)/carrier_buffer_bad/cfr_carrier_buffer.sv || { echo "FAIL: the bad input was not made"; exit 1; }
	@$(call unit_case_files,$(CHECKS_DIR)/carrier_buffer_bad,$(CHECKS_DIR)/carrier_buffer_bad,$(CARRIER_BUFFER_FILES),checks/carrier_buffer_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/carrier_buffer_bad/files.f,carrier_buffer_tb,1,) > $(CHECKS_DIR)/carrier_buffer_bad/run.log 2>&1; \
	$(call expect_failure,tests/cases/carrier_buffer_group_write.expected,$(CHECKS_DIR)/carrier_buffer_bad/run.log)

check-threshold-ctrl:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/threshold_ctrl
	@$(call unit_case_files,$(CHECKS_DIR)/threshold_ctrl,$(GATED_UNIT_SOURCES),$(THRESHOLD_CTRL_FILES),checks/threshold_ctrl_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/threshold_ctrl/files.f,threshold_ctrl_tb,1,) > $(CHECKS_DIR)/threshold_ctrl/run.log 2>&1; \
	$(call judge,$(CHECKS_DIR)/threshold_ctrl/run.log,THRESHOLD CTRL PASS)

# bad input: the charge registers clocked for the first charge of a peak only
test-threshold-ctrl-check:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/threshold_ctrl_bad
	@cp $(addprefix $(GATED_UNIT_SOURCES)/,$(THRESHOLD_CTRL_FILES)) $(CHECKS_DIR)/threshold_ctrl_bad/
	@sed -i 's/(magnitude_valid | second_pending | ~rst_n)/(magnitude_valid | ~rst_n)/' $(CHECKS_DIR)/threshold_ctrl_bad/cfr_threshold_ctrl.sv
	@grep -q '(magnitude_valid | ~rst_n)' $(CHECKS_DIR)/threshold_ctrl_bad/cfr_threshold_ctrl.sv || { echo "FAIL: the bad input was not made"; exit 1; }
	@$(call unit_case_files,$(CHECKS_DIR)/threshold_ctrl_bad,$(CHECKS_DIR)/threshold_ctrl_bad,$(THRESHOLD_CTRL_FILES),checks/threshold_ctrl_tb.sv)
	@$(call SIMULATE,$(CHECKS_DIR)/threshold_ctrl_bad/files.f,threshold_ctrl_tb,1,) > $(CHECKS_DIR)/threshold_ctrl_bad/run.log 2>&1; \
	$(call expect_failure,tests/cases/threshold_ctrl_charge_gate.expected,$(CHECKS_DIR)/threshold_ctrl_bad/run.log)

# rst_ring_n of 15 ns, shorter than a clk_ring period, which a reset synchronizer can miss in silicon too
test-uncertainty-check:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)/uncertainty_bad
	@printf '%s\n' $(UNCERTAINTY_FILES) > $(CHECKS_DIR)/uncertainty_bad/files.f
	@$(call bench_run,$(CHECKS_DIR)/uncertainty_bad/files.f,$(CHECKS_DIR)/uncertainty_bad/check.log,1,+test=reset_sweep_config +ring_reset_ns=15); \
	$(call expect_failure,tests/cases/uncertainty_short_reset.expected,$(CHECKS_DIR)/uncertainty_bad/check.log)

# the ring node tests on sources that carry the faults they were written for (RING_NODE_FAULT_SOURCES,
# a patched copy), without the synchronizer model: each must fail with its line of
# tests/cases/ring_node_faults.expected. The first three are run on release 1.1's sources, and
# ring_reset_write_gate on release 1.3.1's. At 160 MHz the SWAP under rst_smp_n shows its fault
# only with the model, so this runs at the 144 MHz clocks.
RING_NODE_TESTS ?= swap_after_unarmed_swap swap_under_smp_reset ring_reset_after_reload
test-ring-node-tests:
	$(need_simulator)
	@[ -f "$(RING_NODE_FAULT_SOURCES)/applied" ] || { echo "FAIL: no patched sources in '$(RING_NODE_FAULT_SOURCES)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/ring_node_bad
	@printf '%s\n' $(MODEL_FILES) $(patsubst rtl/%,$(RING_NODE_FAULT_SOURCES)/rtl/%,$(RELEASED_RTL)) \
	    model/cfr_model.sv $(RING_NODE_FAULT_SOURCES)/tb/chabazite_tb.sv > $(CHECKS_DIR)/ring_node_bad/files.f
	@failed=0; \
	for test in $(RING_NODE_TESTS); do \
	    log=$(CHECKS_DIR)/ring_node_bad/$$test.log; \
	    $(call SIMULATE,$(CHECKS_DIR)/ring_node_bad/files.f,chabazite_tb,1,+seed=1 +test=$$test) > $$log 2>&1; \
	    line=$$(awk -v test=$$test '$$1 == test {sub(/^[^ ]+ /, ""); print}' tests/cases/ring_node_faults.expected); \
	    if [ -z "$$line" ]; then echo "FAIL: no expected line for $$test"; failed=1; \
	    elif $(call bench_passed,$$log); then echo "FAIL: $$test passed on the faulty sources, see $$log"; failed=1; \
	    elif grep -qF -- "$$line" $$log; then echo "PASS: $$test failed on the faulty sources: $$(grep -m 1 -F -- "$$line" $$log)"; \
	    else echo "FAIL: $$test failed without '$$line', see $$log"; failed=1; fi; \
	done; \
	exit $$failed

# reset-length margins: each reset in turn at every length of its ladder, the other two at their specified
# minimum, in the reset sweep runs with the synchronizer model, at every seed. The bench ends each trial
# of rst_ring_n and rst_smp_n with a CLEAR after the counters have counted, and aims some trials 1 ns
# after a clk_ring edge with the transfer request set, so that a repeated load shows.
RESET_MARGIN_SEEDS ?= $(shell seq 1 16)
RESET_MARGIN_STEP ?= 5
# reset:shortest:longest:specified minimum, in ns
RESET_MARGIN_LADDERS ?= ring:20:120:100 smp:20:120:100 mod:5:120:30
# runs side by side, each on one simulator thread; a run keeps about 1.4 cores busy, so three fill four
RESET_MARGIN_JOBS ?= 3

# a sweep: folder, ladders, defines
# All runs go first, RESET_MARGIN_JOBS at a time. A length fails where any of its runs fails, and shows
# the repeat where a run reports that the last transfer loaded again. The table gives the longest failing
# and the shortest passing length, the length from which every longer one passes, and the longest length
# with a repeat, whose distance below the specified minimum is the margin. The sweep fails where a ladder
# has no failing length or ends on one, since it then holds no margin, and where the repeat appears at or
# above the specified minimum.
define reset_margin_sweep
( mkdir -p $(1); rm -f $(1)/*.log $(1)/*.status; \
printf '%s\n' $(3) $(MODEL_FILES) $(RTL) $(SYNC_MODEL) $(BENCH_FILES) > $(1)/files.f; \
start=$$(date +%s); problems=; \
for ladder in $(2); do \
    IFS=: read -r reset low high minimum <<< "$$ladder"; \
    case $$reset in \
        mod) runs=reset_sweep_crossing;; \
        *) runs="reset_sweep_config reset_sweep_crossing";; \
    esac; \
    for length in $$(seq $$low $(RESET_MARGIN_STEP) $$high); do \
        for seed in $(RESET_MARGIN_SEEDS); do \
            for run in $$runs; do \
                log=$(1)/rst_$${reset}_n_$${length}_$${run}_$$seed.log; \
                echo "$(call SIMULATE,$(1)/files.f,chabazite_tb,$$seed,+seed=$$seed +sync_slack=1 $(SYNC_PLUSARGS) +test=$$run +$${reset}_reset_ns=$$length $(BENCH_PLUSARGS)) > $$log 2>&1; echo \$$? > $$log.status"; \
            done; \
        done; \
    done; \
done > $(1)/runs.txt; \
xargs -d '\n' -n 1 -P $(RESET_MARGIN_JOBS) bash -c < $(1)/runs.txt; \
{ echo "reset margins, seeds $(RESET_MARGIN_SEEDS), bench plusargs: $(or $(BENCH_PLUSARGS),none), $$(wc -l < $(1)/runs.txt) runs"; \
  printf '%-12s %-15s %-8s %-16s %-17s %-12s %-18s %s\n' reset ladder minimum "longest failing" "shortest passing" \
      "passes from" "repeat up to" margin; } > $(1)/margins.txt; \
for ladder in $(2); do \
    IFS=: read -r reset low high minimum <<< "$$ladder"; \
    name=rst_$${reset}_n; failing=; passing=; from=; repeat=; \
    case $$reset in \
        mod) runs=reset_sweep_crossing;; \
        *) runs="reset_sweep_config reset_sweep_crossing";; \
    esac; \
    for length in $$(seq $$low $(RESET_MARGIN_STEP) $$high); do \
        failed=0; repeated=0; total=0; first=; \
        for seed in $(RESET_MARGIN_SEEDS); do \
            for run in $$runs; do \
                log=$(1)/$${name}_$${length}_$${run}_$$seed.log; \
                total=$$((total + 1)); \
                grep -q '^BENCH \(PASS\|FAIL\)' $$log || { echo "RESET MARGINS FAIL: no verdict in $$log"; exit 1; }; \
                [ "$$(cat $$log.status)" = 0 ] && $(call bench_passed,$$log) && continue; \
                failed=$$((failed + 1)); \
                grep -q '^BENCH FAIL.*loaded again' $$log && repeated=$$((repeated + 1)); \
                [ -n "$$first" ] || first="$$run seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
            done; \
        done; \
        if [ $$failed -eq 0 ]; then \
            echo "$$name $$length ns: all $$total runs pass"; \
            [ -n "$$passing" ] || passing=$$length; \
            [ -n "$$from" ] || from=$$length; \
        else \
            echo "$$name $$length ns: $$failed of $$total runs fail, $$repeated with a repeated load, first $$first"; \
            failing=$$length; from=; \
            [ $$repeated -eq 0 ] || repeat=$$length; \
        fi; \
    done; \
    printf '%-12s %-15s %-8s %-16s %-17s %-12s %-18s %s\n' $$name "$$low to $$high ns" $$minimum "$${failing:-none}" \
        "$${passing:-none}" "$${from:-none}" "$${repeat:-none}" "$${repeat:+$$((minimum - repeat))}" >> $(1)/margins.txt; \
    [ -n "$$failing" ] || problems="$$problems|$$name: no length from $$low to $$high ns fails"; \
    [ -n "$$from" ] || problems="$$problems|$$name: the longest length of the ladder, $$high ns, fails"; \
    [ -z "$$repeat" ] || [ $$repeat -lt $$minimum ] || \
        problems="$$problems|$$name: the last transfer loaded again at $$repeat ns, at or above the specified minimum of $$minimum ns"; \
done; \
echo "reset margins: $$(( $$(date +%s) - start )) s"; \
cat $(1)/margins.txt; \
if [ -n "$$problems" ]; then \
    echo "$${problems#|}" | tr '|' '\n' | sed 's/^/RESET MARGINS FAIL: /'; exit 1; \
fi; \
echo "RESET MARGINS PASS: every ladder runs from failing lengths to passing ones, with no repeated load at a specified minimum" )
endef

.PHONY: reset-margins test-reset-margins
reset-margins test-reset-margins: SIMULATION_THREADS = 1
reset-margins:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)
	@$(call reset_margin_sweep,$(CHECKS_DIR)/reset_margins,$(RESET_MARGIN_LADDERS),+define+CFR_SYNC_UNCERTAINTY) 2>&1 \
	    | tee $(CHECKS_DIR)/reset_margins.log

# bad inputs: a ladder of rst_ring_n that ends below its margin; one that reaches it with the synchronizer
# model left out, where no length fails; and one at 45 ns, where the repeated load appears, with the
# specified minimum put there
test-reset-margins:
	$(need_simulator)
	$(need_sync_figures)
	@mkdir -p $(CHECKS_DIR)/reset_margins_bad
	@$(call reset_margin_sweep,$(CHECKS_DIR)/reset_margins_bad/below,ring:20:30:100,+define+CFR_SYNC_UNCERTAINTY) \
	    > $(CHECKS_DIR)/reset_margins_bad/below.log 2>&1; \
	$(call expect_failure,tests/cases/reset_margins_below.expected,$(CHECKS_DIR)/reset_margins_bad/below.log)
	@$(call reset_margin_sweep,$(CHECKS_DIR)/reset_margins_bad/no_model,ring:55:65:100,) \
	    > $(CHECKS_DIR)/reset_margins_bad/no_model.log 2>&1; \
	$(call expect_failure,tests/cases/reset_margins_no_model.expected,$(CHECKS_DIR)/reset_margins_bad/no_model.log)
	@$(call reset_margin_sweep,$(CHECKS_DIR)/reset_margins_bad/minimum,ring:45:45:45,+define+CFR_SYNC_UNCERTAINTY) \
	    > $(CHECKS_DIR)/reset_margins_bad/minimum.log 2>&1; \
	$(call expect_failure,tests/cases/reset_margins_repeat_at_minimum.expected,$(CHECKS_DIR)/reset_margins_bad/minimum.log)

# the clock report on the final layout with one SRAM clock pin moved two buffers up its tree.
# The expected line holds that pin's figures on release 1.0's layout.
.PHONY: test-clock-report
test-clock-report:
	@mkdir -p $(CHECKS_DIR)/clock_report_bad/reports
	@ROUTED_DEF=$(RESULTS_DIR)/final.def EARLY_PIN=u_delay_line.u_sram.u_macro/A_CLK BAD_DEF=$(CHECKS_DIR)/clock_report_bad/final.def \
	    openroad -exit -no_init tests/cases/clock_report_early_sram_pin.tcl > $(CHECKS_DIR)/clock_report_bad/edit.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/clock_report_bad/edit.log; exit 1; }
	@RESULTS_DIR=$(CHECKS_DIR)/clock_report_bad CORNER=slow MODE=func openroad -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report_bad/check.log 2>&1; \
	$(call expect_failure,tests/cases/clock_report_early_sram_pin.expected,$(CHECKS_DIR)/clock_report_bad/check.log)
