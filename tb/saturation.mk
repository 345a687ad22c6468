# long runs that drive PEAKS_CANCELLED, PEAKS_DROPPED and WRITES_DROPPED to 0xFFFF in one reset epoch
SATURATION_BENCH := model/cfr_model.sv tb/saturation_tb.sv
SATURATION_SEED ?= 1
SATURATION_BAD := peaks_cancelled peaks_dropped writes_dropped

# one run: file list, log, generators that ID must report (any count where empty)
define saturation_simulation
$(call SIMULATE,$(1),saturation_tb,$(SATURATION_SEED),+seed=$(SATURATION_SEED) $(if $(3),+generators=$(3))) > $(2) 2>&1
endef

# the run of one source set as target NAME-saturation: name, folder holding rtl/ and the stamp of its
# patches, output folder, generators that ID must report
define saturation_run
.PHONY: $(1)-saturation
$(1)-saturation: $(2)/applied
	$$(need_simulator)
	@mkdir -p $(3)
	@printf '%s\n' $$(MODEL_FILES) $(patsubst rtl/%,$(2)/rtl/%,$(RELEASED_RTL)) $(SATURATION_BENCH) > $(3)/files.f
	@start=$$$$(date +%s); \
	$$(call saturation_simulation,$(3)/files.f,$(3)/saturation.log,$(4)); \
	status=$$$$?; \
	echo "$(1)-saturation: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(3)/times.txt; \
	(exit $$$$status); \
	$$(call judge,$(3)/saturation.log,SATURATION PASS)
endef

# bad inputs of the same bench as target NAME: each patch of SATURATION_BAD makes one counter wrap on a
# copy of the sources, and the run must fail with every line of its .expected file. Arguments as above.
define saturation_bad_inputs
.PHONY: $(1)
$(1): $(2)/applied
	$$(need_simulator)
	@failed=0; \
	for counter in $(SATURATION_BAD); do \
	    dir=$(3)/$$$$counter; \
	    case=tests/cases/saturation_$$$${counter}_wraps; \
	    rm -rf $$$$dir && mkdir -p $$$$dir && cp -r $(2)/rtl $$$$dir/ || exit 1; \
	    patch -d $$$$dir -p1 --no-backup-if-mismatch < $$$$case.patch > $$$$dir/patch.log || { cat $$$$dir/patch.log; exit 1; }; \
	    printf '%s\n' $$(MODEL_FILES) $(patsubst rtl/%,$$$$dir/rtl/%,$(RELEASED_RTL)) $(SATURATION_BENCH) > $$$$dir/files.f; \
	    echo "bad input: $$$$counter wraps"; \
	    start=$$$$(date +%s); \
	    ( $$(call saturation_simulation,$$$$dir/files.f,$$$$dir/check.log,$(4)); \
	      $$(call expect_failure,$$$$case.expected,$$$$dir/check.log) ) || failed=$$$$((failed + 1)); \
	    echo "$(1), $$$$counter: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(3)/times.txt; \
	done; \
	if [ $$$$failed -ne 0 ]; then echo "FAIL: the saturation bench passed or failed otherwise on $$$$failed bad inputs"; exit 1; fi; \
	echo "PASS: the saturation bench failed on every bad input as expected"
endef
