# writes a copy of a power table with one added row for an instance that no netlist holds
lassign $argv good bad
set name u_output.spare_buffer

set in [open $good]
set table [read $in]
close $in
if {[regexp -line "^[string map {. \\.} $name]\t" $table]} {
    error "$good already has a row for $name"
}

set out [open $bad w]
puts $out [string trimright $table \n]
puts $out [join [list $name sg13g2_buf_1 1.0e-6 0.5e-6 1.0e-10 1.5001e-6] \t]
close $out
