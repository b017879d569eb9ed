# Planted setup miss for the ECO demonstration

source flow/common.tcl
set routed_db build/flow/8_route.odb
set plant_paths 20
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

# Size the data cells of the worst setup paths at the slow corner down to the smallest cell of
# their family. One path alone lost 0.79 ns, less than its slack.
set block [ord::get_db_block]
set planted {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count $plant_paths -sort_by_slack] {
    puts "plant on the path to [get_full_name [$path_end pin]], slack [format %.3f [expr {[$path_end slack] * 1e9}]] ns"
    foreach pin [[$path_end path] pins] {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact $planted $inst] >= 0} {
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
        lappend planted $inst
    }
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach inst $planted {
    regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size
    puts "plant: [$inst getName] [[$inst getMaster] getName] -> ${family}_1"
    replace_cell [$inst getName] ${family}_1
}

# Route the nets of the smaller cells again, since their pins moved
set rerouted 0
foreach inst $planted {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "plant: [llength $planted] cells sized down, $rerouted nets to route again"
check_placement -verbose
global_route -end_incremental -allow_congestion
detailed_route -output_drc [file join $report_dir plant_drc.rpt] -verbose 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes "planted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 8_route
