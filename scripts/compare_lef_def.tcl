# Abstract against the routed DEF
#
# tclsh scripts/compare_lef_def.tcl LEF DEF ANTENNA_TABLE LIBERTY...

set liberty_files [lassign $argv lef_file def_file antenna_file]
set failures 0

proc fail {message} {
    global failures
    puts $message
    incr failures
}

proc read_file {path} {
    if {![file readable $path]} {
        puts "LEF CHECK FAIL: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Turn a shape of a placed DEF pin into die coordinates
proc place_rect {x1 y1 x2 y2 x y orientation} {
    switch $orientation {
        N  {set corners [list $x1 $y1 $x2 $y2]}
        S  {set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]]}
        E  {set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]]}
        W  {set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2]}
        FN {set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2]}
        FS {set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]]}
        FE {set corners [list $y1 $x1 $y2 $x2]}
        FW {set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]]}
        default {error "unknown orientation $orientation"}
    }
    lassign $corners a b c d
    return [list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]]
}

# Read the DEF's units, die and pins
set def [read_file $def_file]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu]} {
    puts "LEF CHECK FAIL: no units in $def_file"
    exit 1
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_x1 die_y1 die_x2 die_y2]} {
    puts "LEF CHECK FAIL: no rectangular die area in $def_file"
    exit 1
}
set start [string first "\nPINS " $def]
set end [string first "\nEND PINS" $def]
if {$start < 0 || $end < 0} {
    puts "LEF CHECK FAIL: no PINS section in $def_file"
    exit 1
}
set def_pins {}
regsub -all {\n\s*- } [string range $def $start $end] "\x01" section
foreach entry [lrange [split $section "\x01"] 1 end] {
    set words [regexp -all -inline {\S+} $entry]
    set name [lindex $words 0]
    set direction ""
    set shapes {}
    set pending {}
    for {set index 1} {$index < [llength $words]} {incr index} {
        switch -- [lindex $words $index] {
            DIRECTION {
                set direction [lindex $words [incr index]]
            }
            LAYER {
                lappend pending [list [lindex $words $index+1] {*}[lmap offset {3 4 7 8} {lindex $words $index+$offset}]]
                incr index 9
            }
            PLACED - FIXED - COVER {
                lassign [lrange $words $index+2 $index+5] x y close orientation
                foreach shape $pending {
                    lassign $shape layer x1 y1 x2 y2
                    lappend shapes [list $layer {*}[place_rect $x1 $y1 $x2 $y2 [expr {$x - $die_x1}] [expr {$y - $die_y1}] $orientation]]
                }
                set pending {}
                incr index 5
            }
        }
    }
    if {[llength $pending]} {
        fail "$name: DEF shapes without a placement"
    }
    dict set def_pins $name [dict create direction $direction shapes [lsort -unique $shapes]]
}
if {[regexp {PINS (\d+)} [string range $def $start $end] -> count] && $count != [dict size $def_pins]} {
    fail "DEF lists $count pins, [dict size $def_pins] read"
}

# Read the abstract's size, pins and obstructions, in database units
set lef [read_file $lef_file]
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    puts "LEF CHECK FAIL: no SIZE in $lef_file"
    exit 1
}
if {round($width * $dbu) != $die_x2 - $die_x1 || round($height * $dbu) != $die_y2 - $die_y1} {
    fail "LEF size $width x $height differs from the DEF die"
}
set lef_pins {}
set name ""
set obstructions {}
set obstruction_rects {}
set in_obstructions 0
foreach line [split $lef \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set name [lindex $words 1]
            dict set lef_pins $name [dict create direction "" use SIGNAL shapes {} gate 0.0 diffusion 0.0 antenna 0]
        }
        OBS {
            set in_obstructions 1
        }
        DIRECTION - USE {
            if {$name ne ""} {
                dict set lef_pins $name [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
            if {$in_obstructions} {
                lappend obstructions $layer
            }
        }
        RECT {
            if {$in_obstructions} {
                dict lappend obstruction_rects $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
            }
            if {$name ne "" && !$in_obstructions} {
                dict with lef_pins $name {
                    lappend shapes [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
                }
            }
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
            set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diffusion"}]
            dict set lef_pins $name $key [expr {max([dict get $lef_pins $name $key], [lindex $words 1])}]
            dict set lef_pins $name antenna 1
        }
        END {
            if {$name ne "" && [lindex $words 1] eq $name} {
                dict set lef_pins $name shapes [lsort -unique [dict get $lef_pins $name shapes]]
                set name ""
            } elseif {$in_obstructions && [llength $words] == 1} {
                set in_obstructions 0
            }
        }
    }
}
puts "LEF pins [dict size $lef_pins], DEF pins [dict size $def_pins]"

# Names, directions and shapes
foreach name [lsort -dictionary [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail "$name: in the DEF, not in the LEF"
        continue
    }
    set def_direction [dict get $def_pins $name direction]
    set lef_direction [dict get $lef_pins $name direction]
    if {$def_direction ne $lef_direction} {
        fail "$name: direction $lef_direction in the LEF, $def_direction in the DEF"
    }
    set def_shapes [dict get $def_pins $name shapes]
    set lef_shapes [dict get $lef_pins $name shapes]
    if {$def_shapes ne $lef_shapes} {
        fail "$name: LEF shapes {[lrange $lef_shapes 0 1]} differ from DEF shapes {[lrange $def_shapes 0 1]}"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        fail "$name: in the LEF, not in the DEF"
    }
}

# Antenna areas of every signal pin against the sums over the cells that the pin's net reaches
set antenna {}
foreach line [split [string trim [read_file $antenna_file]] \n] {
    lassign $line name gate diffusion
    dict set antenna $name [list $gate $diffusion]
}
set checked 0
dict for {name pin} $lef_pins {
    if {[dict get $pin use] ne "SIGNAL"} {
        continue
    }
    if {![dict exists $antenna $name]} {
        fail "$name: no antenna sums from the database"
        continue
    }
    lassign [dict get $antenna $name] gate diffusion
    if {![dict get $pin antenna]} {
        fail "$name: no antenna area in the LEF"
    }
    if {[dict get $pin direction] eq "INPUT" && $gate <= 0} {
        fail "$name: an input that reaches no gate"
    }
    if {[dict get $pin direction] eq "OUTPUT" && $diffusion <= 0} {
        fail "$name: an output with no driver diffusion"
    }
    if {abs([dict get $pin gate] - $gate) > 0.001 || abs([dict get $pin diffusion] - $diffusion) > 0.001} {
        fail [format "%s: LEF gate %.4f and diffusion %.4f um2, database %.4f and %.4f" $name \
            [dict get $pin gate] [dict get $pin diffusion] $gate $diffusion]
    }
    incr checked
}
puts "antenna areas of $checked signal pins checked"

# Obstructions on every signal and grid layer, and nothing on TopMetal2, which the chip owns
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $obstructions} {
        fail "no obstruction on $layer"
    }
}
if {[regexp {LAYER TopMetal2 ;} $lef]} {
    fail "the LEF has shapes on TopMetal2"
}

# Obstructions clear of every pin, and of each signal pin's way to the die edge that it lies nearest
proc overlap {a b} {
    lassign $a a1 b1 a2 b2
    lassign $b c1 d1 c2 d2
    expr {max($a1, $c1) < min($a2, $c2) && max($b1, $d1) < min($b2, $d2)}
}

set die_width [expr {round($width * $dbu)}]
set die_height [expr {round($height * $dbu)}]
set pin_room {}
set opened 0
dict for {name pin} $lef_pins {
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x1 y1 x2 y2
        if {[dict get $pin use] ni {POWER GROUND}} {
            set nearest [lindex [lsort -integer -index 1 [list [list west $x1] [list east [expr {$die_width - $x2}]] \
                [list south $y1] [list north [expr {$die_height - $y2}]]]] 0 0]
            switch $nearest {
                west {set x1 0}
                east {set x2 $die_width}
                south {set y1 0}
                north {set y2 $die_height}
            }
        }
        set clear [list $x1 $y1 $x2 $y2]
        if {[dict exists $obstruction_rects $layer]} {
            foreach rect [dict get $obstruction_rects $layer] {
                if {[overlap $rect $clear]} {
                    fail "$name: $layer obstruction over the pin or its way to the die edge"
                    break
                }
            }
        }
        dict incr pin_room $layer [expr {($x2 - $x1 + 4 * $dbu) * ($y2 - $y1 + 4 * $dbu)}]
        incr opened
    }
}
puts "obstructions checked against $opened pin shapes"

# The obstructions must still cover the die, but for the pins with 2 um around each
foreach layer [dict keys $obstruction_rects] {
    set covered 0
    foreach rect [dict get $obstruction_rects $layer] {
        lassign $rect x1 y1 x2 y2
        set covered [expr {$covered + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set open [expr {$die_width * $die_height - $covered}]
    set room [expr {[dict exists $pin_room $layer] ? [dict get $pin_room $layer] : 0}]
    if {$open > $room} {
        fail [format "%s: %.1f um2 left open, more than the %.1f um2 of its pins with 2 um around them" $layer \
            [expr {double($open) / $dbu / $dbu}] [expr {double($room) / $dbu / $dbu}]]
    }
}

# Area of each timing model against the abstract's size
set size_area [expr {$width * $height}]
if {![llength $liberty_files]} {
    fail "no timing model given for the area check"
}
foreach liberty_file $liberty_files {
    set liberty [read_file $liberty_file]
    if {![regexp {cell\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)\s*\{[^\}]*?\marea\s*:\s*([-+.0-9eE]+)\s*;} $liberty -> cell area]} {
        fail "[file tail $liberty_file]: no cell area"
        continue
    }
    if {abs($area - $size_area) > 0.001} {
        fail [format "%s: Liberty area %.3f um2 of %s differs from the LEF size %s x %s (%.3f um2)" \
            [file tail $liberty_file] $area $cell $width $height $size_area]
    }
}
puts [format "area of %d timing models checked against the LEF size (%.3f um2)" [llength $liberty_files] $size_area]

if {$failures} {
    puts "LEF CHECK FAIL: $failures differences"
    exit 1
}
puts "LEF CHECK PASS"
