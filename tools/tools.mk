# synthesis: gatesyn, layout: laypnr, equivalence: eqcheck

SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)

# each step logs to LOG_DIR and adds its wall time to times.txt
define synthesize
@start=$$(date +%s); \
gatesyn tools/synth.tcl $(RESULTS_DIR)/synth.v $(RESULTS_DIR)/synth_stages $(RTL) > $(LOG_DIR)/synth.log 2>&1 \
    || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# a layout stage: script, log name
# --no-guess ends the run at a constraint that matches nothing, or wherever the tool would drop or guess a value.
# STA-9760 is let pass: scan_clk and scan_in have no delay in the functional constraints, where scan_mode holds them off.
# After placement the run ends on legal placement, a connected grid, and every register clocked and every end timed;
# setup, hold and the clock pulse widths of the untimed tree are reported, not judged.
place_CHECKS := placement power_grid clocked timed
# behind the tree every register must stay clocked; routing adds the router's own checks, and the
# final database must also be free of antenna and rule violations
cts_CHECKS := placement power_grid clocked timed
route_CHECKS := placement power_grid clocked routed
eco_CHECKS := placement power_grid clocked routed
final_CHECKS := placement power_grid clocked routed route_violations antennas
# STA-1556 is let pass behind the placement: each mode has a slow and a fast scene, and choosing a
# mode names neither, although constraints belong to the mode as a whole
$(foreach stage,cts route eco final,$(eval $(stage)_ALLOW := STA-1556))
# CTS-9357 tells that the latencies wished on the SRAM clock pins are built and taken off
cts_ALLOW += CTS-9357
# DRT-9890 names LEF rules that the router does not hold (density, current density, preferred
# enclosure); the kit's DRC deck and the IR analysis judge those
route_ALLOW += DRT-9890
eco_ALLOW += DRT-9890
final_ALLOW += DRT-9890
# the eco stage sources this hook for the repair of the routed database, a command of the router's own
ECO_REPAIR_TCL := tools/eco_repair.tcl
export ECO_REPAIR_TCL

define layout
@start=$$(date +%s); \
LAYOUT_STEP=$(1) LAYOUT_CHECKS="$($(2)_CHECKS)" laypnr --no-guess --allow STA-9760 $(addprefix --allow ,$($(2)_ALLOW)) -exit tools/layout.tcl > $(LOG_DIR)/$(2).log 2>&1 \
    || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }; \
echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# eqcheck refuses paths through a link and inputs in its working folder: it runs in the real folder, inputs below
define prove_equivalence
@start=$$(date +%s); \
work=$$(realpath -m $(RESULTS_DIR))/eqcheck; \
rm -rf $$work && mkdir -p $$work/in && \
gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out -o $$work/in/reference.v $(RTL) \
    > $(LOG_DIR)/reference.log 2>&1 || { tail -20 $(LOG_DIR)/reference.log; exit 1; }; \
cp $(RESULTS_DIR)/placed_functional.v $$work/in/netlist.v && \
cp -r $(RESULTS_DIR)/synth_stages $$work/in/stages && \
cp $(LIB_FILES) $$work/in/ && \
cp tools/equivalence.yaml $$work/job.yaml && \
( cd $$work && eqcheck --config job.yaml ) > $(LOG_DIR)/eqcheck.log 2>&1 || { tail -20 $(LOG_DIR)/eqcheck.log; exit 1; }; \
echo "eqcheck: $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef
