# Deliberate test bug: move one pin of the built abstract by a track
#
# tclsh tests/faults/move_pin.tcl LEF PIN

lassign $argv lef pin
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set inside 0
set moved 0
set result {}
foreach line $lines {
    if {$line eq "  PIN $pin"} {
        set inside 1
    }
    if {$inside && !$moved && [regexp {^(\s*RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 [expr {$y1 + 0.42}] $x2 [expr {$y2 + 0.42}] $tail]
        set moved 1
    }
    lappend result $line
}
if {!$moved} {
    puts "no shape of $pin in $lef"
    exit 1
}
set channel [open $lef w]
puts -nonewline $channel [join $result \n]
close $channel
puts "moved $pin up by 0.42 um in $lef"
