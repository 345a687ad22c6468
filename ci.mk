# continuous integration: the sign-off groups that need only the sources, for
# release 1.0, the patched copy of its ECO, release 1.3, the derivative with
# three generators, the 160 MHz speed grade and its power recovery; then, on
# release 1.3, on the derivative, on the speed grade and on its power recovery,
# the flow through global placement, equivalence of the netlist, the early
# sign-off of the placed design and the floorplan check. Releases 1.0, 1.1 and 1.2 are not rebuilt
# here: their rebuilds are held to the committed checksums by make eco-gds and
# make g3-gds.
# Releases 1.2 to 1.5 build release 1.1's sources with the ring node's mend, so
# release 1.3 and the speed grade run their benches, at 144 MHz and at 6.25 and
# 6.0 ns. Coverage and mutants run on the sources of the two products whose
# RTL differs from the others': release 1.5.1's, which hold the mend and the
# clock gates, and the derivative's. Releases 1.0 and 1.1, superseded and
# frozen, run their lock, design and bench only, which keeps CI near its 20
# minutes.
# ci.mk is read before the configurations' files, so its prerequisites name their targets and no
# variable that those files set.
# ci-sync runs the directed cases of the synchronizer model and a short uncertainty sweep, seeds
# 1 and 2 of every test at both speeds with its bad input, of the 64 seeds that the own checks run,
# and the ring node tests on the sources that carry the faults that they find: release 1.1's, and
# release 1.3.1's for ring_reset_write_gate.
# ci-compare holds release 1.5's ports to release 1.4's in every cycle of every bench test at both
# speeds, and runs the directed cases of its gated units, each with its bad input.
CI_SOURCE_STEPS := ci-signoff ci-signoff-eco ci-signoff-g2 ci-signoff-g3 ci-signoff-s160 ci-signoff-lp ci-sync ci-compare
CI_LAYOUT_STEPS := ci-flow ci-equivalence ci-early ci-floorplan
CI_STEPS := $(CI_SOURCE_STEPS) $(CI_LAYOUT_STEPS)
CI_LOGS := build/ci

# the source groups run side by side, three threads each and five for the two groups with coverage and
# mutants, each into its own log that is shown when it ends, and the layout steps run one after another
# beside them; the patched copies are made first so that the groups do not race to make them
CI_THREADS := 8
CI_HEAVY_STEPS := ci-signoff-g3 ci-signoff-lp

.PHONY: ci $(CI_STEPS)

ci: eco-source g2-source g3-source s160-source lp-source g2-reload-fault-source
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for step in $(CI_SOURCE_STEPS); do \
	    threads=3; case " $(CI_HEAVY_STEPS) " in *" $$step "*) threads=5;; esac; \
	    ( $(MAKE) --no-print-directory $$step CI_THREADS=$$threads > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	( for step in $(CI_LAYOUT_STEPS); do \
	    $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; \
	done ) & \
	wait; \
	for step in $(CI_STEPS); do \
	    cat $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench --out build/signoff/ci -j $(CI_THREADS)

ci-signoff-eco: eco-source
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j $(CI_THREADS)

ci-signoff-g2: g2-source
	signoff run signoff/$(DESIGN_NAME)_g2.toml --only lock,design,bench --out build/signoff/ci-g2 -j $(CI_THREADS)

ci-signoff-g3: g3-source
	signoff run signoff/$(DESIGN_NAME)_g3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-g3 -j $(CI_THREADS)

ci-signoff-s160: s160-source
	signoff run signoff/$(DESIGN_NAME)_s160.toml --only lock,design,bench --out build/signoff/ci-s160 -j $(CI_THREADS)

ci-signoff-lp: lp-source
	signoff run signoff/$(DESIGN_NAME)_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-lp -j $(CI_THREADS)

ci-sync: eco-source g2-source s160-source lp-source g2-reload-fault-source
	$(MAKE) --no-print-directory -k g2-sync-cases s160-sync-cases lp-sync-cases g2-uncertainty s160-uncertainty \
	    UNCERTAINTY_SEEDS="1 2" UNCERTAINTY_JOBS=$(CI_THREADS)
	$(MAKE) --no-print-directory test-ring-node-tests RING_NODE_FAULT_SOURCES=$(ECO_SRC) CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) --no-print-directory test-ring-node-tests RING_NODE_FAULT_SOURCES=$(G2_RELOAD_FAULT_SRC) \
	    RING_NODE_TESTS=ring_reset_write_gate CHECKS_DIR=$(G2_DIR)/checks

ci-compare: s160-source lp-source
	$(MAKE) --no-print-directory -k compare-ports test-compare-ports \
	    check-peak-scale test-peak-scale-check check-carrier-buffer test-carrier-buffer-check \
	    check-threshold-ctrl test-threshold-ctrl-check GATED_UNIT_SOURCES=$(LP_SRC)/rtl CHECKS_DIR=build/lp/checks

ci-flow: g2-place g3-place s160-place lp-place

ci-equivalence: g2-equivalence g3-equivalence s160-equivalence lp-equivalence

ci-early: g2-early g3-early s160-early lp-early

ci-floorplan: g2-floorplan-checks g3-floorplan-checks s160-floorplan-checks lp-floorplan-checks
