# Timing model against the flat block

set liberty $::env(MODEL_LIBERTY)
set sdc $::env(MODEL_SDC)
set flat $::env(MODEL_FLAT)
set cell_liberty $::env(MODEL_CELLS)
set optimism $::env(MODEL_OPTIMISM)
set pessimism $::env(MODEL_PESSIMISM)
set work [file rootname $flat]
puts "model check: [file tail $liberty] against the flat block, from $pessimism ns less slack to $optimism ns more"

# Read the block's ports from its Liberty cell
set channel [open $liberty]
set text [read $channel]
close $channel
set widths {}
set directions {}
set data_pins {}
foreach {match pin direction clock} [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;(\s*clock\s*:\s*true)?} $text] {
    if {$clock eq ""} {
        lappend data_pins $pin
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base index]} {
        set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1}]
        dict set widths $base $width
    } else {
        set base $pin
        dict set widths $base 0
    }
    dict set directions $base $direction
}
if {![dict size $widths]} {
    puts "LIBERTY CHECK FAIL: no pins found in $liberty"
    exit 1
}

# Write a top level that holds the block and nothing else
set top $work.wrapper.v
set channel [open $top w]
puts $channel "module beamformer_top ([join [dict keys $widths] {, }]);"
dict for {port width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $port] $range$port;"
}
set connections [lmap port [dict keys $widths] {string cat ".$port" "($port)"}]
puts $channel "  beamformer u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Time the top from the model and the hand-off constraints
read_liberty $cell_liberty
read_liberty $liberty
read_verilog $top
link_design beamformer_top
read_sdc $sdc

# Compare each port's worst setup and hold slack with the flat block's
set channel [open $flat]
set rows [split [string trim [read $channel]] \n]
close $channel
set compared 0
set failures 0
set high 0.0
set high_port ""
set low 0.0
set low_port ""
set listed [lmap row $rows {lindex $row 0}]
foreach pin $data_pins {
    if {$pin ni $listed} {
        puts "$pin: in the model but not in the flat block's table"
        incr failures
    }
}
foreach row $rows {
    if {[llength $row] != 3} {
        puts "unreadable line in $flat: $row"
        incr failures
        continue
    }
    lassign $row port flat_setup flat_hold
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        puts "$port: not a port of the model"
        incr failures
        continue
    }
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} flat_slack [list $flat_setup $flat_hold] check {setup hold} {
        set slack none
        foreach path [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
            set value [get_property $path slack]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "none" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack eq "none" && $flat_slack eq "none"} {
            continue
        }
        if {$slack eq "none" || $flat_slack eq "none"} {
            puts "$port $check: model [expr {$slack eq "none" ? "untimed" : [format %.3f $slack]}], flat $flat_slack"
            incr failures
            continue
        }
        incr compared
        set difference [expr {$slack - $flat_slack}]
        if {$difference > $high} {
            set high $difference
            set high_port "$port $check"
        }
        if {$difference < $low} {
            set low $difference
            set low_port "$port $check"
        }
        if {$difference > $optimism || -$difference > $pessimism} {
            puts [format "%s %s: model %.3f ns, flat %.3f ns, off by %+.3f ns" $port $check $slack $flat_slack $difference]
            incr failures
        }
    }
}
puts [format "%d slacks of %d ports compared, model from %+.3f ns (%s) to %+.3f ns (%s) against the flat block" \
    $compared [llength $rows] $low $low_port $high $high_port]
if {$failures || !$compared} {
    puts "LIBERTY CHECK FAIL: $failures differences"
    exit 1
}
puts "LIBERTY CHECK PASS"
