# Fill cells and final database

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_eco
source flow/modes.tcl
read_modes

# Fill the row gaps with plain fill cells. Decap cells break the Metal1 spacing rule M1.b here.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 9_final
write_verilog -remove_cells $fill_cells $stage_dir/9_final.v
write_verilog -include_pwr_gnd $stage_dir/9_final_power.v
write_sdc $stage_dir/9_final.sdc

# Time the extracted layout at both corners
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules -for_timing
set timing_report [file join $report_dir final_timing.txt]
with_output_to_variable summary {report_scenes final}
set channel [open $timing_report w]
puts $channel $summary
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew -digits 3 >> $timing_report
set channel [open $timing_report]
puts [read $channel]
close $channel

# Clock latency and skew by clock, gate and SRAM
source flow/clock_report.tcl
