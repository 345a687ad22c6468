# the derivative with three generators: settings that differ from the released ones

# outline derived by the floorplan from the scan-mapped netlist, at 53% and 1.2:1, until the RTL freeze
DIE_AREA :=
CORE_AREA :=

# placement: reset nets through trees built by the register groups that they serve
export RESET_TREES := 1

# the floorplan check holds the layout to the frozen outline, none until the freeze
export FROZEN_DIE_AREA := $(DIE_AREA)
export FROZEN_CORE_AREA := $(CORE_AREA)
