# Clock trees and timing repair

source flow/common.tcl
load_stage 6_stitch

set block [ord::get_db_block]

source flow/modes.tcl
source flow/sram_clocks.tcl
source flow/port_clocks.tcl
read_modes

# Place each clock gate at the centre of its registers, so that the gated branch starts where its
# loads are and the builder balances short branches against the free registers
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
    }
    if {$loads} {
        set box [$inst getBBox]
        $inst setLocation [expr {round($sum_x / $loads - [$box getDX] / 2.0)}] \
            [expr {round($sum_y / $loads - [$box getDY] / 2.0)}]
        incr moved_gates
    }
}
detailed_placement
puts "clock gates placed at the centre of their registers: $moved_gates"

# Build both trees to the stated skew. The bound holds for the placed estimate, and routing adds
# about 60 ps to it (the routed target is in the settings).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_fanout -max_skew $clock_max_skew

# Give every clock gate a buffer of its own ahead of its registers. The builder can leave a gate
# with ten registers or fewer without a tree, which sign-off takes for an unbuilt clock.
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$inst getMaster]
            && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N})} {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                incr direct
            }
        }
    }
    if {$direct} {
        insert_buffer -net [$net getName] -buffer_cell $small_tree_buffer \
            -buffer_name [$inst getName]_tree -net_name [$inst getName]_tree
        incr added
    }
}
puts "clock gates that drove registers directly: $added, now buffered"

# Time the trees, with port budgets taken from the mean arrival at the registers
reread_modes
estimate_parasitics -placement

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Take a clock buffer that drives nothing out of the tree, and then its driver if that is left idle.
# Hanging an SRAM up its branch can leave its old leaf buffer so.
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}


# Hang each SRAM's clock pins up their branch, on the lowest net with room below the fanout limit
# whose arrival at the macro pin leads the wrapper's read registers by the planned lead at slow.
# The lead is measured at the macro pin, with the new wire, because the ring macros' pins lie
# far from the nets above their leaves. A_BIST_CLK goes with A_CLK, so that the test port's
# timing sees the same lead.
dict for {wrapper macro} [find_macros] {
    set pins [lmap name [sram_clock_pins $macro] {$macro findITerm $name}]
    set leaf [[lindex $pins 0] getNet]
    set old_leaves [lsort -unique [lmap pin $pins {$pin getNet}]]
    set net $leaf
    set pin_name [$macro getName]/A_CLK
    set registers [read_register_arrival $wrapper slow]
    set levels 0
    set chosen ""
    set chosen_lead ""
    while {$levels < $sram_clock_levels} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
        if {[$net getFirstOutput] eq "NULL" || [load_count $net] + [llength $pins] > $clock_fanout} {
            continue
        }

        # Try the net and measure the lead at the pin
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        estimate_parasitics -placement
        set lead [expr {$registers - [clock_arrival $pin_name slow]}]
        if {$chosen_lead eq "" || ($chosen_lead < $sram_clock_lead && $lead > $chosen_lead)} {
            set chosen $net
            set chosen_lead $lead
            set chosen_levels $levels
        }
        if {$lead >= $sram_clock_lead} {
            break
        }
    }
    set target [expr {$chosen ne "" ? $chosen : $leaf}]
    foreach pin $pins {
        $pin disconnect
        $pin connect $target
    }
    foreach net $old_leaves {
        remove_idle_buffers $net
    }
    set names [join [lmap pin $pins {[$pin getMTerm] getName}] " and "]
    if {$chosen ne ""} {
        puts [format "%s: %s on %s, %d levels above the leaf, lead %.3f ns at slow" \
            $wrapper $names [$chosen getName] $chosen_levels $chosen_lead]
    } else {
        puts "$wrapper: $names left on the leaf, no room above"
    }
}
estimate_parasitics -placement

# Stop if a macro's lead left its window
check_sram_clocks "after hanging"
report_clock_skew -setup -digits 3
report_scenes "before repair"

# Repair slew and load on the new clock loads, then setup and hold in both modes at both
# corners. The hold margin covers the loss from the placed estimate to the global routes, which
# took 0.28 ns of hold in the first routed layout. Setup repair takes out no buffer, because it
# had removed the port buffer of snap_valid, which sign-off requires at every port that switches.
repair_design -case_ports -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Size cells down on paths with slack to spare, which gave 9,466 um2 on a trial layout of 1.2
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# Check the leads again after repair
estimate_parasitics -placement
check_sram_clocks "after repair"

save_stage 7_cts

# Report the state after the tree
report_scenes "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/report_timing.tcl
