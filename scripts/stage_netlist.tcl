foreach name {DEF NETLIST} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(DEF)]} {
    error "no layout database $::env(DEF)"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF)

# fill cells carry no logic, and the simulation runs faster without them
set fill [lmap master [get_lib_cells -quiet $::env(FILL_CELLS)] {get_name $master}]
write_verilog -remove_cells $fill $::env(NETLIST)
puts "netlist of [file tail $::env(DEF)]: [llength [get_cells *]] instances"
