# ECO repair of the routed layout

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_route
source flow/modes.tcl
read_modes

# Extract the routed wires as the final stage does
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Record slack and limit violations of every scene
proc timing_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    return $figures
}

# Input pins of each SRAM, clocks aside
set sram_inputs {}
dict for {wrapper macro} [find_macros] {
    foreach pin [get_pins [$macro getName]/*] {
        if {[get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]]} {
            dict lappend sram_inputs $wrapper $pin
        }
    }
}

# Worst hold slack into each SRAM's inputs over every scene
proc sram_hold {} {
    global sram_inputs
    set figures {}
    dict for {wrapper pins} $sram_inputs {
        dict set figures $wrapper [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    }
    return $figures
}

report_scenes "before eco"
set before [timing_figures]
set sram_before [sram_hold]
puts "before eco: slew, capacitance and fanout violations [dict get $before limits]"

# Note every cell and the pins of every net
set block [ord::get_db_block]
proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Sort the cells by what the repair did to them
proc compare_cells {before after} {
    set result [dict create added {} removed {} resized {} moved {}]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend result added $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {$master ne [lindex $state 0]} {
            dict lappend result resized $name
        }
        if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
            dict lappend result moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend result removed $name
        }
    }
    return $result
}
set cells_before [cell_state $block]
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# Open an incremental route so that the router follows every edit below
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair limits, then setup and hold, by sizing and buffering alone. Cells stay where they are,
# the clock tree stays as built, and no cone of logic is rebuilt. Each repair runs only on a miss,
# because the repair commands also resize nets against crosstalk and pad hold endpoints that meet
# the margin, which no limit asks for. ECO_REPAIRS can turn a repair off, so that the demonstration
# can be seen to fail.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : {limits setup hold}}]
set repair_status {}
set step_cells $cells_before
proc repair_step {name needed script} {
    global repairs repair_status step_cells block
    if {!$needed} {
        dict set repair_status $name [list "not needed" 0 0]
        return
    }
    if {[lsearch -exact $repairs $name] < 0} {
        puts "repair $name: turned off by ECO_REPAIRS"
        dict set repair_status $name [list "turned off" 0 0]
        return
    }
    uplevel #0 $script
    set cells [cell_state $block]
    set step [compare_cells $step_cells $cells]
    set step_cells $cells
    puts "repair $name: [llength [dict get $step added]] cells added, [llength [dict get $step resized]] resized"
    dict set repair_status $name [list run [llength [dict get $step added]] [llength [dict get $step resized]]]
}

repair_step limits [expr {[lsearch -exact -not [dict get $before limits] 0] >= 0}] {
    repair_design
}
set worst_setup [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {worst_slack -max -scene $scene}]]
repair_step setup [expr {$worst_setup < $setup_margin}] {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
        -skip_placing_again -skip_last_gasp -skip_buffer_removal
}

# Hold: the block's margin everywhere, and the SRAMs' own margin at their inputs, where each input
# that falls short gets one buffer a round. A new net times without wire, which only adds to the
# padding that it asks for, and the routed layout is timed again at the end.
set worst_hold [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]
proc short_sram_inputs {} {
    global sram_inputs eco_sram_hold_margin
    set short {}
    foreach pin [concat {*}[dict values $sram_inputs]] {
        if {[get_property $pin slack_min] < $eco_sram_hold_margin} {
            lappend short [get_full_name $pin]
        }
    }
    return $short
}
set sram_short [short_sram_inputs]
puts "hold: worst [format %.3f $worst_hold] ns, [llength $sram_short] SRAM inputs below [format %.3f $eco_sram_hold_margin] ns"
repair_step hold [expr {$worst_hold < $eco_hold_margin || [llength $sram_short] > 0}] {
    if {$worst_hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
    }
    for {set round 1} {$round <= $sram_hold_rounds} {incr round} {
        set sram_short [short_sram_inputs]
        if {![llength $sram_short]} {
            break
        }
        foreach name $sram_short {
            insert_buffer -buffer_cell $sram_hold_buffer -load_pins [get_pins $name] \
                -buffer_name sram_hold -net_name sram_hold
        }
        puts "SRAM hold round $round: [llength $sram_short] inputs buffered"
    }
}

set repaired [compare_cells $cells_before [cell_state $block]]
set changed [concat [dict get $repaired added] [dict get $repaired resized] [dict get $repaired moved]]
puts "repair: [llength [dict get $repaired added]] cells added, [llength [dict get $repaired removed]] removed,\
 [llength [dict get $repaired resized]] resized, [llength [dict get $repaired moved]] moved"

set rerouted {}
set drc_count 0
if {[llength $changed] > 0 || [llength [dict get $repaired removed]] > 0} {
    # Legalize the changed cells alone. Every other cell is held FIRM, which the legalizer does not
    # move, and set back to PLACED afterwards.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Find the nets whose pins changed or whose cells moved or changed size
    set legalized [compare_cells $cells_before [cell_state $block]]
    foreach name [concat [dict get $legalized added] [dict get $legalized resized] [dict get $legalized moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set touched([$net getName]) 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            set touched($name) 1
        }
    }

    # Take the wires off the touched signal nets and route them again
    foreach name [lsort [array names touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: rerouting [llength $rerouted] nets"
    global_route -end_incremental -allow_congestion

    # Protect the new routes with diodes before the detailed route
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose

    set drc_report [file join $report_dir eco_drc.rpt]
    detailed_route -output_drc $drc_report -verbose 1
    set channel [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel

    # Time the new wires
    extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
    global_route -end_incremental -allow_congestion
    puts "eco: no cell changed, the routes stay as they are"
}
set antenna_count [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]

report_scenes "after eco"
set after [timing_figures]
set sram_after [sram_hold]
puts "after eco: slew, capacitance and fanout violations [dict get $after limits]"

# Count the changes against the routed layout, diodes included
set final [compare_cells $cells_before [cell_state $block]]
set unchanged_moved 0
foreach name [dict get $final moved] {
    if {[lsearch -exact $changed $name] < 0} {
        incr unchanged_moved
    }
}

# Write the report
set eco_report [file join $report_dir eco.txt]
set channel [open $eco_report w]
puts $channel "ECO on [file join $stage_dir 8_route.odb]"
puts $channel ""
puts $channel [format "%-32s %8d" "cells added" [llength [dict get $final added]]]
puts $channel [format "%-32s %8d" "cells removed" [llength [dict get $final removed]]]
puts $channel [format "%-32s %8d" "cells resized" [llength [dict get $final resized]]]
puts $channel [format "%-32s %8d" "cells moved" [llength [dict get $final moved]]]
puts $channel [format "%-32s %8d" "unchanged cells moved" $unchanged_moved]
puts $channel [format "%-32s %8d" "nets rerouted" [llength $rerouted]]
puts $channel [format "%-32s %8d" "router violations" $drc_count]
puts $channel [format "%-32s %8d" "antenna violations" $antenna_count]
puts $channel ""
puts $channel [format "%-12s %-12s %8s %8s" repair status added resized]
foreach name {limits setup hold} {
    puts $channel [format "%-12s %-12s %8d %8d" $name {*}[dict get $repair_status $name]]
}
puts $channel ""
puts $channel [format "%-12s %-7s %10s %10s %10s %10s" scene when "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {slow fast shift_slow shift_fast} {
    foreach when {before after} {
        lassign [dict get [set $when] $scene] setup_wns setup_tns hold_wns hold_tns
        puts $channel [format "%-12s %-7s %10.3f %10.3f %10.3f %10.3f" $scene $when \
            $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}
puts $channel ""
puts $channel [format "%-12s %-7s %10s %10s %10s" limits when slew capacitance fanout]
foreach when {before after} {
    puts $channel [format "%-12s %-7s %10d %10d %10d" "" $when {*}[dict get [set $when] limits]]
}
puts $channel ""
puts $channel [format "%-14s %10s %10s" "SRAM inputs" "hold before" "hold after"]
dict for {wrapper slack} $sram_before {
    puts $channel [format "%-14s %10.3f %10.3f" $wrapper $slack [dict get $sram_after $wrapper]]
}
puts $channel ""
foreach kind {added removed resized moved} {
    foreach name [dict get $final $kind] {
        set master [expr {$kind eq "removed" ? [lindex [dict get $cells_before $name] 0] : [[[$block findInst $name] getMaster] getName]}]
        puts $channel "$kind $name $master"
    }
}
foreach name $rerouted {
    puts $channel "rerouted $name"
}
close $channel
puts "wrote $eco_report"

# Stop on a layout fault, and save
if {$drc_count > 0 || $antenna_count > 0 || $unchanged_moved > 0} {
    error "eco left $drc_count router violations, $antenna_count antenna violations and moved $unchanged_moved unchanged cells"
}
save_stage 8_eco
