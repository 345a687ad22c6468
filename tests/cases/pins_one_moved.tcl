# writes a copy of an abstract with out_data[0] one track higher on the east edge
lassign $argv good bad
set in [open $good]
set text [read $in]
close $in

if {![regexp -indices {  PIN out_data\[0\]\n.*?  END out_data\[0\]\n} $text range]} {
    error "no pin out_data\[0\] in $good"
}
lassign $range first last
set body [string range $text $first $last]
if {![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body rect x0 y0 x1 y1]} {
    error "out_data\[0\] has no rectangle in $good"
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.42}] $x1 [expr {$y1 + 0.42}]]
set body [string map [list $rect $moved] $body]
set out [open $bad w]
puts -nonewline $out [string replace $text $first $last $body]
close $out
