# Repair and detailed placement

source flow/common.tcl
load_stage 4_global

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_place
write_verilog $stage_dir/5_place.v
set legal_placement 1
source flow/checks.tcl

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
source flow/report_timing.tcl
