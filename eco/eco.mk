# release 1.1: the reset bypass in scan mode, as an ECO on the routed database of release 1.0
# the patches apply to a copy of the sources, so the released build stays as it is
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RESULTS := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_BENCH := $(ECO_SRC)/tb/chabazite_tb.sv

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) tb/chabazite_tb.sv
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied

# the patched RTL through the released synthesis script: the netlist that the ECO is proved against
# (the stage runs in a make of its own whose results folder is the ECO's)
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) RTL="$(ECO_RTL)" synth
