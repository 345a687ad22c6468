# every output of chabazite at every rising clock edge, one source tree against another
COMPARE_REFERENCE ?= $(S160_SRC)
COMPARE_CANDIDATE ?= build/lp/src
COMPARE_DIR ?= $(CHECKS_DIR)/compare

# Both trees run the reference's bench, so the stimulus can differ only where the ports do.
COMPARE_BENCH ?= $(COMPARE_REFERENCE)/tb/chabazite_tb.sv

# test:seed for each plusarg set of s160/design.json; a set with any other plusarg leaves the list empty
COMPARE_TESTS ?= $(shell python3 -c 'import json, sys; \
    sets = [dict(word[1:].split("=", 1) for word in line.split()) for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
    assert all(sorted(plusargs) == ["seed", "test"] for plusargs in sets); \
    print(" ".join(plusargs["test"] + ":" + plusargs["seed"] for plusargs in sets))' s160/design.json)

# speeds by name, each with its clock plusargs
# Release 1.4's bench reads no clk_mod plusarg and keeps clk_mod at 6.0 ns, so 144MHz sets clk_smp alone.
COMPARE_SPEEDS ?= 160MHz 144MHz
COMPARE_PLUSARGS_160MHz := $(S160_BENCH_PLUSARGS)
COMPARE_PLUSARGS_144MHz :=

# the shortest run, carrier_join at 144 MHz, writes 15481 lines
COMPARE_MIN_LINES ?= 10000

# A run keeps up to two cores busy, so runs go one at a time to stay within three cores.
COMPARE_JOBS ?= 1

# a source tree that a configuration of this make file writes is brought up to date first
compare_sources = $(foreach tree,$(1),$(if $(filter $(tree),$(ECO_SRC) $(G2_SRC) $(G3_SRC) $(S160_SRC) $(LP_SRC)),$(tree)/applied))

# file name of a run: test:seed, speed
compare_name = $(subst :,_,$(1))_$(2)

# one run into its folder: folder, test:seed, speed
define compare_run
$(call SIMULATE,$(1)/files.f,chabazite_tb,$(word 2,$(subst :, ,$(2))),+test=$(word 1,$(subst :, ,$(2))) +seed=$(word 2,$(subst :, ,$(2))) \
    $(COMPARE_PLUSARGS_$(3)) +port_trace=$(1)/$(call compare_name,$(2),$(3)).trace) > $(1)/$(call compare_name,$(2),$(3)).log 2>&1
endef

# the comparison: folder, reference tree, candidate tree, tests, speeds
# Every run goes first, COMPARE_JOBS at a time. A pair passes where both runs end with exit code 0 and
# BENCH PASS and no BENCH FAIL, and both traces are identical and at least COMPARE_MIN_LINES long.
define port_comparison
( rm -rf $(1) && mkdir -p $(1)/reference $(1)/candidate; \
start=$$(date +%s); problems=0; \
[ -n "$(strip $(4))" ] || { echo "PORT COMPARISON FAIL: no tests"; exit 1; }; \
$(foreach speed,$(5),$(if $(filter undefined,$(origin COMPARE_PLUSARGS_$(speed))), \
    echo "PORT COMPARISON FAIL: no clock plusargs for speed $(speed)"; exit 1;)) \
for file in $(2)/rtl/chabazite.sv $(3)/rtl/chabazite.sv $(COMPARE_BENCH); do \
    [ -s $$file ] || { echo "PORT COMPARISON FAIL: $$file is missing"; exit 1; }; \
done; \
printf '%s\n' $(MODEL_FILES) $(2)/rtl/*.sv checks/port_trace.sv model/cfr_model.sv $(COMPARE_BENCH) > $(1)/reference/files.f; \
printf '%s\n' $(MODEL_FILES) $(3)/rtl/*.sv checks/port_trace.sv model/cfr_model.sv $(COMPARE_BENCH) > $(1)/candidate/files.f; \
{ $(foreach speed,$(5),$(foreach test,$(4),$(foreach tree,reference candidate, \
    echo "$(call compare_run,$(1)/$(tree),$(test),$(speed)); echo \$$? > $(1)/$(tree)/$(call compare_name,$(test),$(speed)).status";))) } \
    > $(1)/runs.txt; \
xargs -d '\n' -n 1 -P $(COMPARE_JOBS) bash -c < $(1)/runs.txt; \
outputs() { sed -n 's/^ *output *logic *\(\[[^]]*\] *\)\{0,1\}\([A-Za-z0-9_]*\).*/\2/p' $$1 | sort | paste -sd ' '; }; \
traced=$$(head -1 $(1)/reference/$(call compare_name,$(firstword $(4)),$(firstword $(5))).trace 2>/dev/null \
    | tr ' ' '\n' | sed -n 's/=.*//p' | sort | paste -sd ' '); \
for tree in $(2) $(3); do \
    if [ "$$(outputs $$tree/rtl/chabazite.sv)" != "$$traced" ]; then \
        echo "FAIL outputs of $$tree/rtl/chabazite.sv: $$(outputs $$tree/rtl/chabazite.sv), traced: $${traced:-none}"; \
        problems=$$((problems + 1)); \
    fi; \
done; \
failed=0; differing=0; unpassed=0; total=0; \
for speed in $(5); do \
    for test in $(4); do \
        total=$$((total + 1)); name="$${test%%:*} seed $${test##*:} at $$speed"; file=$${test/:/_}_$$speed; runs=0; traces=0; \
        for tree in reference candidate; do \
            log=$(1)/$$tree/$$file.log; status=$$(cat $(1)/$$tree/$$file.status 2>/dev/null); \
            if [ "$$status" != 0 ] || ! { $(call bench_passed,$$log); }; then \
                verdict=$$(grep -m 1 '^BENCH FAIL' $$log || grep -m 1 '^BENCH PASS' $$log || echo "no verdict"); \
                echo "FAIL $$name: the $$tree run ended with exit code $${status:-none} and $$verdict, see $$log"; \
                runs=1; \
            fi; \
        done; \
        checks/compare_traces.sh "$$name" $(1)/reference/$$file.trace $(1)/candidate/$$file.trace $(COMPARE_MIN_LINES) || traces=1; \
        unpassed=$$((unpassed + runs)); differing=$$((differing + traces)); \
        [ $$runs$$traces = 00 ] || failed=$$((failed + 1)); \
    done; \
done; \
echo "port comparison of $(2) and $(3): $$total trace pairs, $$(wc -l < $(1)/runs.txt) runs, $$(( $$(date +%s) - start )) s"; \
if [ $$failed -ne 0 ] || [ $$problems -ne 0 ]; then \
    echo "PORT COMPARISON FAIL: $$failed of $$total trace pairs, $$differing with traces that differ or fall short and $$unpassed with a bench run that did not pass$$([ $$problems -eq 0 ] || echo ", and the outputs traced are not those of chabazite")"; \
    exit 1; \
fi; \
echo "PORT COMPARISON PASS: $$total trace pairs identical" )
endef

.PHONY: compare-ports test-compare-ports
compare-ports test-compare-ports: SIMULATION_THREADS = 1

compare-ports: $(call compare_sources,$(COMPARE_REFERENCE) $(COMPARE_CANDIDATE))
	$(need_simulator)
	@mkdir -p $(COMPARE_DIR)
	@$(call port_comparison,$(COMPARE_DIR)/runs,$(COMPARE_REFERENCE),$(COMPARE_CANDIDATE),$(COMPARE_TESTS),$(COMPARE_SPEEDS)) 2>&1 \
	    | tee $(COMPARE_DIR)/compare.log

# bad input: a copy of the reference whose ID register reads 0xCF03. The bench takes that for three
# generators and still passes carrier_join, so only the comparison fails.
COMPARE_BAD_TESTS ?= carrier_join:1
COMPARE_BAD_SPEEDS ?= 160MHz
test-compare-ports: $(call compare_sources,$(COMPARE_REFERENCE))
	$(need_simulator)
	@rm -rf $(COMPARE_DIR)/bad && mkdir -p $(COMPARE_DIR)/bad
	@cp -r $(COMPARE_REFERENCE) $(COMPARE_DIR)/bad/src
	@patch -d $(COMPARE_DIR)/bad/src -p1 --no-backup-if-mismatch < tests/cases/compare_one_change.patch > $(COMPARE_DIR)/bad/patch.log 2>&1 \
	    || { cat $(COMPARE_DIR)/bad/patch.log; exit 1; }
	@$(call port_comparison,$(COMPARE_DIR)/bad/runs,$(COMPARE_REFERENCE),$(COMPARE_DIR)/bad/src,$(COMPARE_BAD_TESTS),$(COMPARE_BAD_SPEEDS)) \
	    > $(COMPARE_DIR)/bad/check.log 2>&1; \
	$(call expect_failure,tests/cases/compare_one_change.expected,$(COMPARE_DIR)/bad/check.log)
