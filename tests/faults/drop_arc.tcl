# Deliberate test bug: remove one timing arc from a built model
#
# tclsh tests/faults/drop_arc.tcl LIBERTY PIN

lassign $argv liberty pin
set channel [open $liberty]
set text [read $channel]
close $channel

# Find the pin's group and the first timing group inside it
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts "no pin $pin in $liberty"
    exit 1
}
set arc [string first "timing()" $text $start]
set next_pin [string first "pin(" $text [expr {$start + 1}]]
if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
    puts "pin $pin has no timing group in $liberty"
    exit 1
}

# Cut from the timing group's opening brace to its closing one
set depth 0
set position [string first "\{" $text $arc]
while {1} {
    set character [string index $text $position]
    if {$character eq "\{"} {
        incr depth
    } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
            break
        }
    }
    incr position
}
set text [string replace $text $arc $position]
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "removed the first timing arc of $pin from $liberty"
