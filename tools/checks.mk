# simulator of the own checks: Poppy, four-state

# a run: file list, top module, seed, plusargs
# $fatal and failed assertions end it with exit code 1
SIMULATE = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4 $(4)

# cell models run without their specify blocks, whose delays are all zero
GATE_SIMULATION_OPTIONS := -nospecify
