# Deliberate test bug: give a built hand-off SDC a line on the block's internal pins
#
# tclsh tests/faults/internal_sdc.tcl SDC

lassign $argv sdc
if {![file exists $sdc]} {
    puts "no $sdc"
    exit 1
}
set channel [open $sdc a]
puts $channel ""
puts $channel "# Limit the load on the SRAM outputs"
puts $channel "set_max_capacitance 0.064 \[get_pins {u_*.u_macro/A_DOUT\[*\]}\]"
close $channel
puts "added a line on internal pins to $sdc"
