# writes a copy of the hand-off abstract with a pin moved to the north edge, a pin on the wrong
# layer, a VSS strap missing and TopMetal1 obstructed over the keep-out
lassign $argv good bad
set in [open $good]
set text [read $in]
close $in
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height

proc pin_body {text name} {
    if {![regexp -indices "  PIN [string map {[ \\[ ] \\]} $name]\n.*?  END [string map {[ \\[ ] \\]} $name]\n" $text range]} {
        error "no pin $name"
    }
    return $range
}

# out_valid from the east edge to the north edge
lassign [pin_body $text out_valid] first last
set body [string range $text $first $last]
set body [regsub {RECT\s+\S+ \S+ \S+ \S+ ;} $body "RECT  900 [expr {$height - 0.72}] 900.2 $height ;"]
set text [string replace $text $first $last $body]

# scan_en on Metal4
lassign [pin_body $text scan_en] first last
set body [string map {"LAYER Metal2 ;" "LAYER Metal4 ;"} [string range $text $first $last]]
set text [string replace $text $first $last $body]

# the first VSS strap dropped
lassign [pin_body $text VSS] first last
set body [string range $text $first $last]
regexp {RECT\s+(\S+) \S+ (\S+) \S+ ;} $body -> left right
set kept {}
foreach line [split $body \n] {
    if {[regexp {RECT\s+(\S+) \S+ (\S+) \S+ ;} $line -> x1 x2] && $x1 == $left && $x2 == $right} continue
    lappend kept $line
}
set text [string replace $text $first $last [join $kept \n]]

# TopMetal1 obstructed over the whole block
if {![regexp -indices {    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+} $text range]} {
    error "no TopMetal1 obstruction"
}
set text [string replace $text {*}$range "    LAYER TopMetal1 ;\n     RECT  0 0 $width $height ;\n"]

set out [open $bad w]
puts -nonewline $out $text
close $out
