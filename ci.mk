# continuous integration: the sign-off groups that need only the sources, for
# release 1.0, the patched copy of its ECO and the derivative with three
# generators; then, on the derivative, the flow through global placement,
# equivalence of its netlist, the early sign-off of the placed design and the
# floorplan check. Release 1.0's layout is no longer rebuilt here: its rebuild
# is held to the committed checksums by make eco-gds.
CI_STEPS := ci-signoff ci-signoff-eco ci-signoff-g3 ci-flow ci-equivalence ci-early ci-floorplan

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

ci-signoff-g3: g3-source
	signoff run signoff/$(DESIGN_NAME)_g3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-g3 -j 8

ci-flow: g3-place

ci-equivalence: g3-equivalence

ci-early: g3-early

ci-floorplan: g3-floorplan-checks
