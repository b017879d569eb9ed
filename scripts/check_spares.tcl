# Spare cell check

source flow/settings.tcl
set def_file $::env(SPARE_DEF)

# Read the kit and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
puts "spare check of $def_file"

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures {}

# Cells taken into use by a metal-only change, from its record
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^used (\S+) } $line -> name]} {
            dict set used $name 1
        }
    }
    close $channel
    puts "spare cells in use from $::env(SPARE_USED): [dict size $used]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Gather the spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_([a-z]+\d*)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
if {![dict size $groups]} {
    lappend failures "no spare cell found"
}

# Check each group's cells and ties, and list its place
set places {}
set spare_area 0.0
set spare_cells 0
set in_use 0
puts [format "%-10s %9s %9s %6s %5s %7s" group x y cells ties "inputs"]
foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    foreach {kind name} $spare_kinds {
        if {![dict exists $members $kind]} {
            lappend failures "group $group has no $kind ($name)"
        } elseif {[[[dict get $members $kind] getMaster] getName] ne $name} {
            lappend failures "spare_${group}_$kind is [[[dict get $members $kind] getMaster] getName], not $name"
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set ties 0
    set tied 0
    dict for {kind inst} $members {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        incr spare_cells
        if {[$master getName] eq $spare_tie_cell} {
            incr ties
        }

        # A used cell drives a load and no input floats; a cell whose output drives a net must be listed
        set output_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *tie* $kind]} {
                set output_net [$iterm getNet]
            }
        }
        if {[dict exists $used [$inst getName]]} {
            if {$output_net eq "" || [llength [$output_net getITerms]] < 2} {
                lappend failures "[$inst getName] is listed as used but drives nothing"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                    lappend failures "input [$inst getName]/[[$iterm getMTerm] getName] of a used cell is floating"
                }
            }
            incr in_use
            continue
        }
        if {$output_net ne ""} {
            lappend failures "[$inst getName] drives [$output_net getName] but is not listed as used"
        }

        # Every input must hang on a net that a tie cell of the group drives
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq ""} {
                lappend failures "input $pin is floating, not tied"
            } elseif {[[$driver getMaster] getName] ne $spare_tie_cell || ![string match spare_${group}_tie* [$driver getName]]} {
                lappend failures "input $pin is driven by [$driver getName], not by a tie cell of its group"
            } else {
                incr tied
            }
        }
    }
    set count [dict size $members]
    set place_x [expr {$sum_x / $count}]
    set place_y [expr {$sum_y / $count}]
    lappend places [list $place_x $place_y $group]
    puts [format "%-10s %9.1f %9.1f %6d %5d %7d" $group $place_x $place_y $count $ties $tied]
}

# Find the logic cell farthest from its nearest group
set logic_cells 0
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
        continue
    }
    incr logic_cells
    lassign [center $inst] x y
    set nearest ""
    foreach place $places {
        set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set group [lindex $place 2]
        }
    }
    if {$nearest ne "" && $nearest > $largest} {
        set largest $nearest
        set farthest [format "%s at (%.1f, %.1f), nearest group %s" [$inst getName] $x $y $group]
    }
}
puts [format "largest distance from a logic cell to its nearest group: %.1f um, %s (%d logic cells)" $largest $farthest $logic_cells]
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        lappend failures "$name is listed as used but is no spare cell of the layout"
    }
}
if {$largest > $spare_reach} {
    lappend failures [format "%s lies %.1f um from the nearest group, more than %.1f um" $farthest $largest $spare_reach]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "SPARE CHECK FAIL: $failure"
    }
    exit 1
}
puts [format "SPARE CHECK PASS: %d groups, %d cells, %d of them in use, %.0f um2, every input of an unused cell tied, largest distance %.1f um (limit %.1f)" \
    [dict size $groups] $spare_cells $in_use $spare_area $largest $spare_reach]
