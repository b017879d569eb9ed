# Deliberate test bug: change the cell area of a built timing model
#
# tclsh tests/faults/change_area.tcl LIBERTY

lassign $argv liberty
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regsub {(\n\s*area\s*:\s*)([-+.0-9eE]+)} $text {\1 5275698.256} text]} {
    puts "no area in $liberty"
    exit 1
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "area of $liberty set to 5275698.256 um2"
