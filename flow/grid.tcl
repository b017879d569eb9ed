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

# Split the core width into the fewest equal spans within the largest pitch, with the first and last
# VDD straps on the west and east core edges, so that no rail end at a core edge lies more than half
# a span from a strap of its own net
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set spans [expr {int(ceil(($core_width - $top_width) / $top_max_pitch))}]
set top_pitch [expr {floor(($core_width - $top_width) / $spans / 0.005) * 0.005}]
set top_offset [expr {$top_width / 2}]
puts [format "TopMetal1 straps: %d spans of %.3f um over a core %.2f um wide" $spans $top_pitch $core_width]

# Core grid: Metal1 rails, joined by via stacks to the TopMetal1 straps, which are the block's supply
# pins. Metal5 runs parallel to the rails in this kit and cannot take their current, so it has no
# straps over the logic. Where a row segment between macros meets no strap of its net (the west
# column, the register gap), pdngen adds a short TopMetal1 strap there.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with POWER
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

# Check that each supply net is one piece
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_grid
