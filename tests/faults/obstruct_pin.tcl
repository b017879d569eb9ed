# Deliberate test bug: draw an obstruction over one pin of the built abstract
#
# tclsh tests/faults/obstruct_pin.tcl LEF PIN

lassign $argv lef pin
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

# Find the pin's first shape and its layer
set start [lsearch -exact $lines "  PIN $pin"]
set end [lsearch -exact $lines "  END $pin"]
set layer ""
set rect ""
foreach line [lrange $lines $start $end] {
    if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    }
    if {$rect eq "" && [regexp {^\s*RECT\s+(.*);} $line -> coordinates]} {
        set rect [string trim $coordinates]
    }
}
if {$start < 0 || $layer eq "" || $rect eq ""} {
    puts "no shape of $pin in $lef"
    exit 1
}

# Add the shape to that layer's obstruction
set obstruction [lsearch -exact $lines "  OBS"]
set position [lsearch -exact -start $obstruction $lines "    LAYER $layer ;"]
if {$obstruction < 0 || $position < 0} {
    puts "no $layer obstruction in $lef"
    exit 1
}
set lines [linsert $lines [expr {$position + 1}] "     RECT  $rect ;"]
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "obstruction drawn over $pin on $layer in $lef"
