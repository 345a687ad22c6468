# bad inputs of the derivative's bench: each patch goes on a copy of the derivative's RTL, and the
# run named beside it must fail with every line of tests/cases/g3_PATCH[_RUN].expected
G3_BENCH_CHECKS := $(G3_DIR)/bench_checks
G3_BAD_BENCH := grant_tied_off:peaks grant_tied_off:swap two_generators:peaks carrier_set_latency:carrier_join \
    allocator_reversed:peaks

# a run of the derivative's bench that passes only with exit code 0, BENCH PASS and no BENCH FAIL:
# file list, log, plusargs
define g3_bench_run
$(call SIMULATE,$(1),chabazite_tb,1,+seed=1 $(3)) > $(2) 2>&1 \
    && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2)
endef

.PHONY: g3-test-bench
g3-test-bench: $(G3_SRC)/applied
	$(need_simulator)
	@for bad in $(sort $(foreach case,$(G3_BAD_BENCH),$(firstword $(subst :, ,$(case))))); do \
	    dir=$(G3_BENCH_CHECKS)/$$bad; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(G3_SRC)/rtl $$dir/ || exit 1; \
	    patch -d $$dir -p1 --no-backup-if-mismatch < tests/cases/g3_$$bad.patch > $$dir/patch.log || { cat $$dir/patch.log; exit 1; }; \
	    printf '%s\n' $(MODEL_FILES) $(patsubst $(G3_SRC)/%,$$dir/%,$(G3_RTL)) model/cfr_model.sv $(G3_BENCH) > $$dir/files.f; \
	done
	@failed=0; \
	for case in $(G3_BAD_BENCH); do \
	    bad=$${case%%:*}; run=$${case##*:}; dir=$(G3_BENCH_CHECKS)/$$bad; \
	    expected=tests/cases/g3_$$bad.expected; \
	    [ -f tests/cases/g3_$${bad}_$$run.expected ] && expected=tests/cases/g3_$${bad}_$$run.expected; \
	    echo "bad input: $$bad, run $$run"; \
	    ( $(call g3_bench_run,$$dir/files.f,$$dir/$$run.log,+test=$$run +failure_limit=5000); \
	      $(call expect_failure,$$expected,$$dir/$$run.log) ) || failed=$$((failed + 1)); \
	    grep -m 1 -F -f $$expected $$dir/$$run.log | sed 's/^/first expected line: /'; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: the bench passed or failed otherwise on $$failed bad inputs"; exit 1; fi; \
	echo "PASS: the bench failed on every bad input as expected"
