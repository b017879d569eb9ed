# Deliberate test bug: move one supply pin of the built abstract from TopMetal1 to Metal5
#
# tclsh tests/faults/lower_supply_pin.tcl LEF PIN

lassign $argv lef pin
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "  PIN $pin"]
set end [lsearch -exact $lines "  END $pin"]
if {$start < 0 || $end < 0} {
    puts "no pin $pin in $lef"
    exit 1
}
set moved 0
for {set index $start} {$index < $end} {incr index} {
    if {[string trim [lindex $lines $index]] eq "LAYER TopMetal1 ;"} {
        lset lines $index "      LAYER Metal5 ;"
        incr moved
    }
}
if {!$moved} {
    puts "$pin has no TopMetal1 shapes in $lef"
    exit 1
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "$pin moved from TopMetal1 to Metal5 in $lef"
