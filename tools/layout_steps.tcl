# steps whose options belong to laypnr alone; the flow scripts call them by these names

# every port keeps a buffer of its own through the repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# clock trees with the latencies wished on pins built as skew, and no copies of clock gates
# a list of cells, where given, is all that the tree is built from
proc build_clock_trees {cluster_size max_skew {cells {}}} {
    set options [list -sink_clustering_size $cluster_size -max_skew $max_skew -latency_as_skew -no_gate_clones]
    if {[llength $cells]} {
        lappend options -buf_list $cells
    }
    clock_tree_synthesis {*}$options
}

# extraction handed to the timer without coupling lists
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# via resistance for estimates, in kilohms, with the extraction rules kept in force for the wires
proc set_estimate_via_resistance {layer kilohms} {
    set_layer_rc -via $layer -resistance $kilohms -fitted
}
