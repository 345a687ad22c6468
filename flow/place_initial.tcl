read_db $::env(RESULTS_DIR)/grid.odb
source flow/libraries.tcl

# synthesis buffers go, placement buffers anew
remove_buffers

# a first placement, only to give the scan chains their order
global_placement -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/place_initial.odb
