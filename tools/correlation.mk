# a correlation stage timed by laypnr: stage, results folder, output folder
# The run ends on the placement check alone, since laypnr's setup and hold checks would end it on the
# misses that the table is there to show. STA-3366 is let pass: the constraints are read once ahead of
# the parasitics, so that the scenes exist to take them.
define correlate
@mkdir -p $(3); start=$$(date +%s); \
CORRELATION_STAGE=$(1) RESULTS_DIR=$(2) CORRELATION_DIR=$(3) LAYOUT_STEP=scripts/correlation.tcl LAYOUT_CHECKS=placement \
    laypnr --no-guess --allow STA-9760 --allow STA-1556 --allow STA-3366 -exit tools/layout.tcl > $(3)/$(1).log 2>&1 \
    || { tail -20 $(3)/$(1).log; exit 1; }; \
echo "correlation $(1) in $(notdir $(3)): $$(( $$(date +%s) - start )) s"
endef
