# Clock trees and timing repair

source flow/common.tcl
load_stage 6_stitch

set block [ord::get_db_block]

source flow/modes.tcl
read_modes

# Build both trees. IHP's fanout limit of 8 binds clock nets too, and a bound on skew keeps the
# builder from spending it on data paths.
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

# Hang each SRAM's clock pin one level up its tree, on the first net with room below the fanout
# limit, so that the macro is clocked ahead of the read register that takes its late data
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
dict for {wrapper macro} [find_macros] {
    set pin [$macro findITerm A_CLK]
    set net [$pin getNet]
    set levels 0
    set moved 0
    while {$levels < 4} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
        if {[load_count $net] < $clock_fanout} {
            $pin disconnect
            $pin connect $net
            set moved 1
            break
        }
    }
    if {$moved} {
        puts "$wrapper: SRAM clock on [$net getName], $levels levels above its leaf"
    } else {
        puts "$wrapper: SRAM clock left on its leaf, no room above"
    }
}

# Time the trees, with port budgets taken from the mean arrival at the registers
reread_modes
estimate_parasitics -placement

# Late clock arrival at a pin, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {[regexp {\((?:clk|reg_clk) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Report each SRAM's clock against the earliest of its wrapper's read registers
proc report_macro_clocks {corner} {
    dict for {wrapper macro} [find_macros] {
        set earliest ""
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[string match $wrapper.* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                set arrival [clock_arrival $name/CLK $corner]
                if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
                    set earliest $arrival
                }
            }
        }
        set macro_arrival [clock_arrival [$macro getName]/A_CLK $corner]
        puts [format "%-14s %s: SRAM clock %s ns, earliest read register %s ns" $wrapper $corner $macro_arrival $earliest]
    }
}
report_macro_clocks slow
report_clock_skew -setup -digits 3
report_scenes "before repair"

# Repair slew and load on the new clock loads, then setup and hold in both modes at both
# corners. IHP's SRAMs need a hold margin of 0.1 ns.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

save_stage 7_cts

# Report the state after the tree
estimate_parasitics -placement
report_macro_clocks slow
report_scenes "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/report_timing.tcl
