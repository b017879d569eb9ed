# Beamformer, scan shift mode

# Clocks, both at 25 MHz and in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan mode bypasses the reset synchronizers, so the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is on while shifting, so flops take their scan input and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] beamformer_environment.sdc]
source /opt/signoff/sdc.tcl

# Ports on clk, including the core reset
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {rst_n snap_valid snap_channel snap_data[*] beam_ready scan_in[*]}]
set core_outputs [get_ports {snap_ready beam_valid beam_i[*] beam_q[*] beam_soft[*] beam_tag[*]
    beam_doppler[*] beam_stamp[*] beam_channel beam_first beam_last beam_error scan_out[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports on reg_clk, including the register reset
set register_edge [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 10.0 $reg_inputs
set_input_delay {*}$register_edge -min 0.0 $reg_inputs
set_output_delay {*}$register_edge -max 10.0 $reg_outputs
set_output_delay {*}$register_edge -min 0.0 $reg_outputs
