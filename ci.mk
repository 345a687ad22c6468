# continuous integration: the sign-off groups that need only the sources, for
# release 1.0 and for the patched copy of its ECO, the flow through global
# placement, equivalence of its netlist, the early sign-off of the placed
# design and the floorplan check
CI_STEPS := ci-signoff ci-signoff-eco ci-flow equivalence ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

ci-signoff-eco: eco-source
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco -j 8

ci-early: $(RESULTS_DIR)/placed.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/placed.def --out build/signoff/ci-early -j 8

ci-floorplan: $(RESULTS_DIR)/placed.def
	$(MAKE) --no-print-directory check-floorplan test-floorplan-check
