# Global route, antenna repair and detailed route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts

source flow/modes.tcl
read_modes

# Route signals and clocks on Metal2 to Metal5, leaving a share of each layer for the detailed router
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $report_dir congestion.rpt]
# Remove the last run's report, since the router writes none when nothing overflows
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# Stop here if global routing left more overflow than detailed routing is trusted to close
set overflow 0
set worst 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
            set worst [expr {max($worst, $tracks)}]
        }
    }
    close $channel
}
if {$overflow > $route_overflow_allowance || $worst > 1} {
    save_stage 8_global_route
    error "global routing left $overflow tracks of overflow, at most $worst in a gcell, see $congestion_report"
}
puts "global route: $overflow tracks of overflow, left to detailed routing"

# Time the global routes and repair what they moved, keeping every buffer as the tree stage does
estimate_parasitics -global_routing
report_scenes "global route"
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -recover_power 100 -setup_margin $route_recovery_margin
repair_timing -hold -hold_margin $route_hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_scenes "after repair"

# Protect long nets with diodes, keeping a margin to the ratio limits
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file [file join $report_dir antenna_global_route.rpt]

# Route in detail and report what is left
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
check_antennas -report_file [file join $report_dir antenna.rpt]

save_stage 8_route
