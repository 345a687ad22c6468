# verdict lines of the own layout checks, and the geometry both of them use
set failures 0
set items 0

proc result {passed item text} {
    global failures items
    incr items
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

# an item that stops on an error fails with that error
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "could not be checked: [lindex [split $message \n] 0]"
    }
}

# the last line names the check and exits 1 on any failed item
proc finish {} {
    global failures items check_name
    if {$failures == 0} {
        puts "$check_name PASS: $items items"
        exit 0
    }
    puts "$check_name FAIL: $failures of $items items"
    exit 1
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc count {number noun} {
    expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}
