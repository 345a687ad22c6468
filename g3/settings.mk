# the derivative with three generators: settings that differ from the released ones

# outline derived by the floorplan from the scan-mapped netlist, at 53% and 1.2:1, until the RTL freeze
DIE_AREA :=
CORE_AREA :=
