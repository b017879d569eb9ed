# Beamformer, functional mode

# Clocks
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan mode is off in operation, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in operation, so flops take their data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] beamformer_environment.sdc]
source /opt/signoff/sdc.tcl

# Snapshot port on clk
set core_edge [at_mean_arrival clk]
set snap_inputs [get_ports {snap_valid snap_channel snap_data[*]}]
set_input_delay {*}$core_edge -max 3.9 $snap_inputs
set_input_delay {*}$core_edge -min 0.0 $snap_inputs
set_output_delay {*}$core_edge -max 3.9 [get_ports snap_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports snap_ready]

# Beam port on clk
set beam_outputs [get_ports {beam_valid beam_i[*] beam_q[*] beam_soft[*] beam_tag[*] beam_doppler[*]
    beam_stamp[*] beam_channel beam_first beam_last beam_error}]
set_input_delay {*}$core_edge -max 4.4 [get_ports beam_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports beam_ready]
set_output_delay {*}$core_edge -max 4.4 $beam_outputs
set_output_delay {*}$core_edge -min 0.0 $beam_outputs

# Scan ports on clk, idle in operation
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Register port on reg_clk
set register_edge [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 20.0 $reg_inputs
set_input_delay {*}$register_edge -min 0.0 $reg_inputs
set_output_delay {*}$register_edge -max 20.0 $reg_outputs
set_output_delay {*}$register_edge -min 0.0 $reg_outputs

# Asynchronous resets
# rst_n is asserted without a clock and passes the synchronizer's clear to every core flop; one core period bounds that spread.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to one.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asserted without a clock and passes the synchronizer's clear to every register-side flop; the same bound applies.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no clock, so it has no hold relation to one.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The register side holds its request bus until the core has seen the synchronized toggle, so one core period bounds the bus and the toggle alike.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The core holds its response bus until the register side has seen the synchronized toggle, so one core period bounds it too.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists from reg_clk to clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
