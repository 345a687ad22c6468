# the final layout of a results folder with the views of one corner, slow or fast
proc read_corner_layout {results corner} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
        read_liberty $lib
    }
    read_def $results/final.def
}

# parasitics extracted from the routed layout into spef and read back, with the capacitance of the
# nominal rules scaled for the corner in the unit line
proc read_corner_parasitics {results corner spef} {
    set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef.raw
    if {![file exists $spef.raw]} {
        error "extraction found no routed net in $results/final.def"
    }
    set in [open $spef.raw]
    set text [read $in]
    close $in
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "no capacitance unit in the extracted parasitics"
    }
    set out [open $spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
    close $out
    file delete $spef.raw
    read_spef $spef
}
