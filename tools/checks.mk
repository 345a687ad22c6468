# simulator of the own checks: Poppy, four-state

# a run: file list, top module, seed, plusargs
# $fatal and failed assertions end it with exit code 1. SIMULATION_THREADS of 1 also builds on one
# thread, for sweeps that run several simulations side by side
SIMULATION_THREADS ?= 4
SIMULATE = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) \
    $(if $(filter 1,$(SIMULATION_THREADS)),--build-threads 1) $(4)

# cell models run without their specify blocks, whose delays are all zero
GATE_SIMULATION_OPTIONS := -nospecify

# a run that also writes every value change to a VCD file: file list, top module, seed, plusargs, VCD file
SIMULATE_TRACED = $(call SIMULATE,$(1),$(2),$(3),$(4)) -vcd $(5)
