# Supply current at one corner

# Inputs: the sign-off run's folder and the corner
set signoff_dir $::env(CURRENT_SIGNOFF)
set corner $::env(CURRENT_CORNER)
set supply [dict get {slow_1p08V_125C 1.08 typ_1p20V_25C 1.20 fast_1p32V_m40C 1.32} $corner]
puts "supply current: $corner from $signoff_dir"

# Take the libraries that sign-off's timing read at this corner
set session $signoff_dir/timing/func/$corner/sta.tcl
foreach path [list $session $signoff_dir/layout/final.odb $signoff_dir/parasitics/$corner.spef \
        $signoff_dir/power/ports.sdc $signoff_dir/activity/activity.tcl] {
    if {![file exists $path]} {
        puts "SUPPLY CURRENT FAIL: $path not found"
        exit 1
    }
}
set channel [open $session]
set libraries {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> words]} {
        set libraries [lmap word $words {string trim $word \"}]
    }
}
close $channel
if {[llength $libraries] < 2} {
    puts "SUPPLY CURRENT FAIL: no library list in $session"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}

# Read the layout, this corner's parasitics, the port loads and the workload's activity
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# Sum the power of every cell and macro
set internal 0.0
set switching 0.0
set leakage 0.0
set cells 0
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    lassign [sta::instance_power $instance [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
    incr cells
}
set total [expr {$internal + $switching + $leakage}]
if {!$cells || $total <= 0} {
    puts "SUPPLY CURRENT FAIL: no power summed"
    exit 1
}
puts [format "SUPPLY CURRENT %s %d cells: internal %.2f mW, switching %.2f mW, leakage %.3f mW, total %.2f mW, %.1f mA at %.2f V" \
    $corner $cells [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {$total / $supply * 1e3}] $supply]
