# Synthesis of beamformer

# Words: kit (ihp or sky130), threads, output folder, and the folder that holds rtl/ if not this checkout
lassign $argv kit threads out_dir source_root
set root [file normalize [file join [file dirname [info script]] ..]]
if {$source_root ne ""} {
    set root [file normalize $source_root]
}
set units {snapshot_writer correlator detector covariance solver beam_unit register_block memory_test memory_compare}
set_thread_count $threads
file mkdir $out_dir

# Stop at once on a variable that is unset or names no installation
proc kit_folder {variable below what} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "synthesis: $variable is not set; set it to $what"
        exit 1
    }
    set folder $::env($variable)/$below
    if {![file isdirectory $folder]} {
        puts stderr "synthesis: $variable=$::env($variable) has no $below"
        exit 1
    }
    return $folder
}

# Libraries at the slow corner, macros last
if {$kit eq "ihp"} {
    set platform [kit_folder FLOW_HOME platforms/ihp-sg13g2 "the flow's installation, which holds platforms/ihp-sg13g2"]
    set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram $srams {
        read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
    set wrappers $root/rtl/ihp
    set tie_cells {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
    # High effort gave 0.9% less cell area than medium during the area recovery, for a tighter estimate
    set effort high
    # Scan flops come from the swap after the floorplan; hold and probe cells are for layout
    set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
} elseif {$kit eq "sky130"} {
    set pdk [kit_folder PDK_ROOT sky130A/libs.ref "the folder that holds the sky130A kit"]
    set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
    read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    # The macros come with a typical view only
    foreach sram $srams {
        read_liberty $pdk/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    }
    read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    foreach sram $srams {
        read_lef $pdk/sky130_sram_macros/lef/$sram.lef
    }
    set wrappers $root/rtl/sky130
    set tie_cells {sky130_fd_sc_hd__conb_1 LO sky130_fd_sc_hd__conb_1 HI}
    set port_driver sky130_fd_sc_hd__buf_4
    # Medium effort misses 9.708 ns at ss_100C_1v60 by 0.5 ns by its own estimate. On the 1.1 RTL high
    # effort missed it by 0.040 ns and max effort meets it with 0.006 ns to spare.
    set effort max
    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdly*}
} else {
    error "unknown kit $kit"
}
lassign $tie_cells low_cell low_pin high_cell high_pin
set_tie_cells -low [list $low_cell $low_pin] -high [list $high_cell $high_pin]

# Sources: the kit-free RTL, then the kit's wrappers
read_rtl -top beamformer [lsort [glob $root/rtl/*.v]] [lsort [glob $wrappers/*.v]]

# Keep every register as the RTL names it, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit a module of its own, so that cells count by unit
set_keep_hierarchy $units

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/beamformer_func.sdc

# Clock the reset pins at their own domain for the layout estimate, which leaves out a maximum delay from
# a pin without a clock. reg_rst_n was otherwise timed from a reg_clk edge to the nearest clk edge after it
# (0.36 ns at 40 and 9.708 ns); the maximum delays of the constraints still bound both resets.
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0 -clock clk [get_ports rst_n]

# Keep every cell of the clock_gate and reset_mux wrappers, also a clock gate whose enable is constant
set gates [get_cells -hierarchical *u_cell]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $effort -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/beamformer.v
write_register_record -flat $out_dir/registers.tsv
