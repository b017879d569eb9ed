# Port environment and derates

# Drive every input, clocks included, from a port buffer
if {![info exists port_driver]} {
    set port_driver sg13g2_buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]

# Load every output
set_load 0.020 [all_outputs]

# Keep to the library's fanout limit
set_max_fanout 8 [current_design]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Limit the load on the IHP SRAM outputs. The kit's views give 6.4e-14 there, farads written
# as picofarads, which no load meets; their load tables reach 0.064 pF.
set sram_outputs [get_pins -quiet {u_*.u_macro/A_DOUT[*]}]
if {[llength $sram_outputs]} {
    set_max_capacitance 0.064 $sram_outputs
}
