# Deliberate test bug: make one constraint arc of a built model optimistic
#
# tclsh tests/faults/optimistic_arc.tcl LIBERTY PIN TIMING_TYPE SHIFT_NS

lassign $argv liberty pin timing_type shift
set channel [open $liberty]
set text [read $channel]
close $channel

# Find the pin's group and its timing group of that type
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts "no pin $pin in $liberty"
    exit 1
}
set next_pin [string first "pin(" $text [expr {$start + 1}]]
set type_at [string first "timing_type : $timing_type;" $text $start]
if {$type_at < 0 || ($next_pin >= 0 && $type_at > $next_pin)} {
    puts "pin $pin has no $timing_type arc in $liberty"
    exit 1
}
set arc [string last "timing()" $text $type_at]

# Find the end of that timing group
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

# Shift every value of its rise and fall tables
set group [string range $text $arc $position]
set shifted ""
set rest $group
while {[regexp -indices {values\(([^)]*)\)} $rest whole inner]} {
    append shifted [string range $rest 0 [lindex $inner 0]-1]
    set numbers [string range $rest {*}$inner]
    append shifted [regsub -all {[-0-9.eE]+} $numbers {[format %.5f [expr {\0 + $shift}]]}]
    set rest [string range $rest [lindex $inner 1]+1 end]
}
append shifted $rest
set shifted [subst -nobackslashes -novariables $shifted]
set text [string replace $text $arc $position $shifted]
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "shifted the $timing_type arc of $pin by $shift ns in $liberty"
