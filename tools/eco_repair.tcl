# routed repair of the eco stage: resized and added cells are placed and their nets routed again
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin 0.0 -design_args -case_ports \
    -route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt]
