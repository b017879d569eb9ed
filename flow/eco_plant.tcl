# Planted misses for the ECO demonstration

source flow/common.tcl
set routed_db build/flow/8_route.odb
if {[file normalize $stage_dir] eq [file normalize build/flow]} {
    error "the planted layout must go to a folder of its own, not build/flow"
}
set ::clock_tree_built 1
read_timing_views
read_db $routed_db
read_stage_constraints
source flow/modes.tcl
read_modes

foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes "routed"
set block [ord::get_db_block]

# Slack at a pin in ns, the worst over the scenes
proc pin_slack {name kind} {
    set pin [get_pins $name]
    if {$kind eq "min"} {
        return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
    }
    return [get_property $pin slack_max]
}

# Setup: size the data cells of the worst setup paths at the slow corner down to the smallest cell
# of their family. One path alone lost 0.79 ns, less than its slack.
set setup_paths 20
set downsized {}
set worst_paths [lrange [find_timing_paths -path_delay max -scene slow -group_path_count $setup_paths -sort_by_slack] \
    0 [expr {$setup_paths - 1}]]
foreach path_end $worst_paths {
    puts "plant setup on the path to [get_full_name [$path_end pin]], slack [format %.3f [expr {[$path_end slack] * 1e9}]] ns"
    foreach pin [[$path_end path] pins] {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact $downsized $inst] >= 0} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || [string match clkbuf* [$inst getName]]
            || ![regexp {^(.*)_(\d+)$} $master -> family size] || $size == 1} {
            continue
        }
        if {[get_lib_cells -quiet */${family}_1] eq ""} {
            continue
        }
        lappend downsized $inst
    }
}

# Hold: put the smallest buffer in place of the delay cells on the tightest hold paths, as a netlist
# edit that drops the hold padding would. The cells are taken by the hold slack at their output.
set hold_cells 24
set delay_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate4sd* [[$inst getMaster] getName]] && [lsearch -exact $downsized $inst] < 0} {
        lappend delay_cells [list $inst [pin_slack [$inst getName]/X min]]
    }
}
set swapped {}
foreach entry [lrange [lsort -real -index 1 $delay_cells] 0 [expr {$hold_cells - 1}]] {
    lassign $entry inst slack
    puts "plant hold on [$inst getName] [[$inst getMaster] getName], hold slack [format %.3f $slack] ns"
    lappend swapped $inst
}

# Capacitance: take out the repeater tree of a few nets whose driver is a smallest cell, so that the
# driver sees the whole load, as a netlist edit that drops the repair buffers would. Those cells
# drive at most 0.3 pF. The nets chosen are the lightest that carry 0.6 pF or more without their
# repeaters, because the heaviest are the reset trees. Repeaters near a setup miss or on constant
# nets are left alone.
set limit_nets 3
set least_load 0.6e-12
set repeaters {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [lsearch -exact $downsized $inst] >= 0} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"
        || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
        continue
    }
    set slack [pin_slack [$inst getName]/X max]
    if {$slack eq "INF" || $slack < 1.0} {
        continue
    }
    dict lappend repeaters [$input getName] $inst
}

# Repeaters below a net, and the nets that they drive
proc repeater_tree {name} {
    global repeaters
    set tree {}
    if {[dict exists $repeaters $name]} {
        foreach inst [dict get $repeaters $name] {
            set output [[$inst findITerm X] getNet]
            lappend tree [list $inst $output] {*}[repeater_tree [$output getName]]
        }
    }
    return $tree
}

set loads {}
dict for {name insts} $repeaters {
    set input [$block findNet $name]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
        || ![regexp {^sg13g2_.*_1$} [[[$driver getInst] getMaster] getName]]
        || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set load [sta::Net_capacitance [sta::find_net $name] [sta::cmd_scene] max]
    set tree [repeater_tree $name]
    foreach entry $tree {
        set load [expr {$load + [sta::Net_capacitance [sta::find_net [[lindex $entry 1] getName]] [sta::cmd_scene] max]}]
    }
    if {$load >= $least_load} {
        lappend loads [list $name $load $tree]
    }
}
set merged {}
foreach entry [lrange [lsort -real -increasing -index 1 $loads] 0 [expr {$limit_nets - 1}]] {
    lassign $entry name load tree
    set loads_after [expr {[llength [[$block findNet $name] getITerms]] - 1 - [llength $tree]}]
    foreach pair $tree {
        incr loads_after [expr {[llength [[lindex $pair 1] getITerms]] - 1}]
    }
    puts "plant capacitance on $name, [llength $tree] repeaters, $loads_after loads and\
 [format %.3f [expr {$load * 1e12}]] pF together"
    lappend merged [list $name $tree]
}

# Open an incremental route and make the edits
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach inst $downsized {
    regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size
    puts "plant: [$inst getName] [[$inst getMaster] getName] -> ${family}_1"
    replace_cell [$inst getName] ${family}_1
}
foreach inst $swapped {
    puts "plant: [$inst getName] [[$inst getMaster] getName] -> sg13g2_buf_1"
    replace_cell [$inst getName] sg13g2_buf_1
}
set touched {}
foreach inst [concat $downsized $swapped] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched [$net getName]
        }
    }
}
set removed 0
foreach entry $merged {
    lassign $entry name tree
    set input [$block findNet $name]
    foreach pair $tree {
        lassign $pair inst output
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "plant: remove [$inst getName] [[$inst getMaster] getName] from $name"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    lappend touched $name
}

# Route the changed nets again, since their pins moved or their loads changed
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "plant: [llength $downsized] cells sized down, [llength $swapped] delay cells swapped, $removed repeaters removed,\
 $rerouted nets to route again"
check_placement -verbose
global_route -end_incremental -allow_congestion
detailed_route -output_drc [file join $report_dir plant_drc.rpt] -verbose 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes "planted"
puts "planted: slew, capacitance and fanout violations [sta::max_slew_violation_count]\
 [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 8_route
