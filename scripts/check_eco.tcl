# ECO demonstration check

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/check_eco.tcl REPORT"
    exit 2
}
set report [lindex $argv 0]
if {![file readable $report]} {
    puts "ECO CHECK FAIL: no report $report"
    exit 1
}
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

# Read the layout counts, the scene rows and the limit rows
set number {-?[0-9]+\.[0-9]+}
array set figures {}
foreach line $lines {
    if {[regexp {^(router|antenna) violations\s+([0-9]+)$} $line -> kind count]} {
        set figures($kind) $count
    } elseif {[regexp "^(slow|fast|shift_slow|shift_fast)\\s+(before|after)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\$" \
            $line -> scene when setup_wns setup_tns hold_wns hold_tns]} {
        set figures($scene,$when) [list $setup_wns $hold_wns]
    } elseif {[regexp {^\s+(before|after)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)$} $line -> when slew capacitance fanout]} {
        set figures(limits,$when) [list $slew $capacitance $fanout]
    }
}

# Every figure must be there, or the check cannot judge
set scenes {slow fast shift_slow shift_fast}
set missing {}
foreach key {router antenna limits,before limits,after} {
    if {![info exists figures($key)]} {
        lappend missing $key
    }
}
foreach scene $scenes {
    foreach when {before after} {
        if {![info exists figures($scene,$when)]} {
            lappend missing $scene,$when
        }
    }
}
if {[llength $missing] > 0} {
    puts "ECO CHECK FAIL: the report lacks [join $missing {, }]"
    exit 1
}

# Worst setup and hold slack over the scenes
foreach when {before after} {
    set setup($when) [tcl::mathfunc::min {*}[lmap scene $scenes {lindex $figures($scene,$when) 0}]]
    set hold($when) [tcl::mathfunc::min {*}[lmap scene $scenes {lindex $figures($scene,$when) 1}]]
}
lassign $figures(limits,before) slew_before capacitance_before fanout_before
lassign $figures(limits,after) slew_after capacitance_after fanout_after

set failed 0
proc judge {ok text} {
    global failed
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        set failed 1
    }
}

# Each kind of miss must be planted, or the demonstration shows nothing
judge [expr {$setup(before) < 0}] "setup miss planted, worst setup slack $setup(before) ns"
judge [expr {$hold(before) < 0}] "hold miss planted, worst hold slack $hold(before) ns"
judge [expr {$slew_before + $capacitance_before > 0}] \
    "slew or capacitance miss planted, $slew_before slew and $capacitance_before capacitance violations"

# Each must be repaired, on a clean layout
judge [expr {$setup(after) >= 0}] "setup repaired, worst setup slack $setup(after) ns"
judge [expr {$hold(after) >= 0}] "hold repaired, worst hold slack $hold(after) ns"
judge [expr {$slew_after + $capacitance_after + $fanout_after == 0}] \
    "limits repaired, $slew_after slew, $capacitance_after capacitance and $fanout_after fanout violations"
judge [expr {$figures(router) == 0 && $figures(antenna) == 0}] \
    "layout clean, $figures(router) router and $figures(antenna) antenna violations"

if {$failed} {
    puts "ECO CHECK FAIL"
    exit 1
}
puts "ECO CHECK PASS"
