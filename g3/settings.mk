# the derivative with three generators: settings that differ from the released ones

# floorplan, frozen with the derivative's RTL at commit 1a139e1: the outline that the floorplan
# derived from its scan-mapped netlist at 53% and 1.2:1
DIE_AREA := 0 0 1961.28 1636.74
CORE_AREA := 7.68 7.56 1953.60 1629.18

# placement: reset nets through trees built by the register groups that they serve
export RESET_TREES := 1

# the floorplan check holds the layout to the frozen outline
export FROZEN_DIE_AREA := $(DIE_AREA)
export FROZEN_CORE_AREA := $(CORE_AREA)
