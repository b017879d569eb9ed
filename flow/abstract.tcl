# Abstract obstructions opened at the pins

# Rectangles that cover the die less the openings, as columns between the openings' edges
proc cover_except {width height openings} {
    set edges [list 0 $width]
    foreach opening $openings {
        lappend edges [lindex $opening 0] [lindex $opening 2]
    }
    set edges [lsort -integer -unique $edges]
    set columns {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set cuts {}
        foreach opening $openings {
            lassign $opening x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend cuts [list $y1 $y2]
            }
        }
        set spans {}
        set bottom 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y1 y2
            if {$y1 > $bottom} {
                lappend spans $bottom $y1
            }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < $height} {
            lappend spans $bottom $height
        }
        if {[llength $columns] && [lindex $columns end 2] eq $spans} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $spans]
        }
    }
    set rects {}
    foreach column $columns {
        lassign $column left right spans
        foreach {y1 y2} $spans {
            lappend rects [list $left $y1 $right $y2]
        }
    }
    return $rects
}

proc lef_microns {dbu value} {
    string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# Open a corridor from each signal pin to the die edge that it lies on, as wide as the pin plus its
# layer's spacing on either side. The opening stops at the pin's inner end, where the block's own
# wire leaves it. Supply straps are opened by their spacing all round, so that the chip's vias
# land on them clear of the obstruction.
set openings {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer getSpacing]
            set x1 [expr {[$box xMin] - [$die xMin]}]
            set y1 [expr {[$box yMin] - [$die yMin]}]
            set x2 [expr {[$box xMax] - [$die xMin]}]
            set y2 [expr {[$box yMax] - [$die yMin]}]
            if {$supply} {
                set opening [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
            } else {
                set nearest [lindex [lsort -integer -index 1 [list \
                    [list west $x1] [list east [expr {$width - $x2}]] \
                    [list south $y1] [list north [expr {$height - $y2}]]]] 0 0]
                switch $nearest {
                    west  {set opening [list 0 [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]}
                    east  {set opening [list $x1 [expr {$y1 - $space}] $width [expr {$y2 + $space}]]}
                    south {set opening [list [expr {$x1 - $space}] 0 [expr {$x2 + $space}] $y2]}
                    north {set opening [list [expr {$x1 - $space}] $y1 [expr {$x2 + $space}] $height]}
                }
            }
            lassign $opening x1 y1 x2 y2
            dict lappend openings [$layer getName] \
                [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
        }
    }
}

# Replace the writer's obstruction of each layer by the die less that layer's openings
set channel [open $view_work/$design.lef]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "no obstruction section in $view_work/$design.lef"
}
set obstruction {}
foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        lappend obstruction "    LAYER $layer_name ;"
        set rects [cover_except $width $height [expr {[dict exists $openings $layer_name] ? [dict get $openings $layer_name] : {}}]]
        foreach rect $rects {
            lappend obstruction "     RECT  [join [lmap value $rect {lef_microns $dbu $value}]] ;"
        }
        puts [format "abstract: %s obstruction in %d rectangles around %d pin openings" $layer_name [llength $rects] \
            [expr {[dict exists $openings $layer_name] ? [llength [dict get $openings $layer_name]] : 0}]]
    } elseif {![regexp {^\s*RECT\s} $line]} {
        error "unexpected obstruction line in $view_work/$design.lef: $line"
    }
}
set lines [concat [lrange $lines 0 $start] $obstruction [lrange $lines $end end]]
set channel [open $view_work/${design}_open.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
