# the flow's timing beside sign-off's on the derivative's layout, at placement, global route and
# after routing, with the released parasitics (nominal) and with those per corner (corner)
include tools/correlation.mk

G3_CORRELATION := $(G3_DIR)/correlation
CORRELATION_STAGES := placed global_route routed signoff
CORRELATION_VARIANTS := nominal corner
CORRELATION_FILES := $(foreach variant,$(CORRELATION_VARIANTS),$(foreach stage,$(CORRELATION_STAGES),$(G3_CORRELATION)/$(variant)/$(stage).tsv))

export CORRELATION_SIGNOFF := $(G3_SIGNOFF_DIR)
export SIGNOFF_CORNERS := slow slow_1p08V_125C fast fast_1p32V_m40C
export CORRELATION_ENDS := 20
export CORRELATION_PATHS := 5

# The databases are read as they stand and are not prerequisites, because their stamps would run the
# layout again. Run after make g3-final and make g3-signoff.
$(G3_CORRELATION)/nominal/%.tsv: export CORNER_RC := 0
$(G3_CORRELATION)/corner/%.tsv: export CORNER_RC := 1
$(G3_CORRELATION)/%.tsv: scripts/correlation.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) \
        $(wildcard $(G3_SIGNOFF_DIR)/parasitics/*.spef)
	$(call correlate,$(notdir $*),$(G3_RESULTS),$(@D))

$(G3_CORRELATION)/table.txt: $(CORRELATION_FILES) scripts/correlation_table.tcl
	CORRELATION_VARIANTS="$(foreach variant,$(CORRELATION_VARIANTS),$(variant) $(G3_CORRELATION)/$(variant))" \
	    CORRELATION_TABLE=$@ tclsh scripts/correlation_table.tcl

# in the derivative's own make, whose settings carry the cut resistances and corner scales
.PHONY: g3-correlation
g3-correlation:
	$(G3_MAKE) $(G3_CORRELATION)/table.txt
