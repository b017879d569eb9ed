# Timing model against the flat block

set liberty $::env(MODEL_LIBERTY)
set sdc $::env(MODEL_SDC)
set flat $::env(MODEL_FLAT)
set cell_liberty $::env(MODEL_CELLS)
set optimism $::env(MODEL_OPTIMISM)
set pessimism $::env(MODEL_PESSIMISM)
set work [file rootname $flat]
puts "model check: [file tail $liberty] against the flat block, from $pessimism ns less slack to $optimism ns more"
source [file join [file dirname [info script]] model_top.tcl]

# Time a top level that holds only the model, with the hand-off constraints
set data_pins [write_model_top $liberty $work.wrapper.v]
if {![llength $data_pins]} {
    puts "LIBERTY CHECK FAIL: no pins found in $liberty"
    exit 1
}
read_liberty $cell_liberty
read_liberty $liberty
read_verilog $work.wrapper.v
link_design beamformer_top
read_sdc $sdc

# Ports that the constraints hold by case analysis but the flat block timed free, as the scan views
# do for the capture cycle, are freed in the model too
set channel [open $sdc]
set held {}
foreach {match names} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} [read $channel]] {
    lappend held {*}$names
}
close $channel

# Read the flat block's table
set channel [open $flat]
set rows [split [string trim [read $channel]] \n]
close $channel
set compared 0
set failures 0
set high -1e9
set high_port ""
set low 1e9
set low_port ""
set listed [lmap row $rows {lindex $row 0}]
foreach row $rows {
    lassign $row port flat_setup flat_hold
    if {$port in $held && "$flat_setup$flat_hold" ne "nonenone" && [llength [get_ports -quiet $port]]} {
        puts "$port: case analysis removed, as in the flat block"
        unset_case_analysis [get_ports $port]
    }
}
foreach pin $data_pins {
    if {$pin ni $listed} {
        puts "$pin: in the model but not in the flat block's table"
        incr failures
    }
}

# Compare one port's worst setup and hold slack with the flat block's
proc compare_port {object port flat_setup flat_hold} {
    global optimism pessimism compared failures high high_port low low_port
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
    compare_port $object {*}$row
}
puts [format "%d slacks of %d ports compared, model from %+.3f ns (%s) to %+.3f ns (%s) against the flat block" \
    $compared [llength $rows] $low $low_port $high $high_port]
if {$failures || !$compared} {
    puts "LIBERTY CHECK FAIL: $failures differences"
    exit 1
}
puts "LIBERTY CHECK PASS"
