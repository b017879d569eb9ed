# Power grid

source flow/common.tcl
load_stage 2_scan

# Join every supply pin to its net, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1, straps on TopMetal1, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $top_layer]

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins, joined to the TopMetal1 straps.
# The pitch puts a VDD strap over the short VDD! pins at the macros' pin edge in both orientations
# and leaves most Metal5 tracks over the macros to the buses.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_layer]

pdngen

save_stage 3_grid
