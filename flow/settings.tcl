# Layout settings

set design beamformer

# Stop at once without the flow's installation, before any stage reads a view of it
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    puts stderr "layout settings: FLOW_HOME is not set; set it to the flow's installation, which holds platforms/ihp-sg13g2"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![file isdirectory $platform/lib]} {
    puts stderr "layout settings: FLOW_HOME=$::env(FLOW_HOME) has no platforms/ihp-sg13g2/lib"
    exit 1
}
set netlist build/synth/beamformer.v
set stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/flow"}]
set report_dir $stage_dir/reports
set sdc_file constraints/beamformer_func.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# Kit views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow fast}
set cell_libs(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

# Cells that no repair may use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Floorplan
set site CoreSite
set target_utilization 0.53
# Scan, clock trees, repair and hold buffers grew the cell area by 7.6% from the floorplan to the final layout
set cell_area_growth 1.076
set core_aspect 0.5
set core_margin 10.0
set west_column 90.0
set east_column 100.0
set channel_a 120.0
set channel_b 80.0
set register_gap 150.0
set macro_halo 15.0
set read_register_depth 40.0
# Share of the detector's area that its final cells fill
set unit_area_fill 0.45

# Pins
# Distance of the beam pins below the factor macro's read strip
set east_pin_margin 100.0
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# Routing
set signal_layers Metal2-Metal5

# Power grid
set rail_layer Metal1
set rail_width 0.44
set top_layer TopMetal1
set top_width 2.2
# Widest TopMetal1 pitch that keeps the hot-spot drop within half of the block's share of the IR budget
set top_max_pitch 380.0
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 30.0
set strap_offset 8.0

# Scan flops by plain flop
array set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set planned_chains 8
set clock_gate_cells {sg13g2_slgcp_1}

# Placement
# The core is sized for the final cells, so a lower target spreads the logic into the room it leaves
set place_density 0.60

# Spare cells
# A grid square of at most spare_pitch has no point farther than 148 um from its centre
set spare_pitch 210.0
set spare_reach 150.0
set spare_kinds {
    inverter0 sg13g2_inv_1
    inverter1 sg13g2_inv_1
    nand      sg13g2_nand2_1
    nor       sg13g2_nor2_1
    aoi       sg13g2_a21oi_1
    oai       sg13g2_o21ai_1
    mux       sg13g2_mux2_1
    xor       sg13g2_xor2_1
    buffer    sg13g2_buf_2
    flop0     sg13g2_dfrbp_1
    flop1     sg13g2_dfrbp_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_loads 8

# Back end: scan stitching, clock trees, routing and finishing
set shift_sdc_file constraints/beamformer_shift.sdc

# Scan stitching
set scan_column_pitch 60.0
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_gate_cell sg13g2_and2_1
set scan_port_buffer sg13g2_buf_2
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The nets from level 3 span a third of the die each: with 8 loads they read up to 3.5 ns of
# slew at slow in sign-off, against the limit of 2.51 ns, whatever the driver, so the upper
# levels take 4 loads. Sign-off's functional mode holds scan_en at 0, which the flow's repair
# then leaves alone.
set scan_enable_top_fanout 4

# Clock trees
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_fanout 8
# The bound is on the placed estimate; routing added 57 ps to it at the freeze, so 0.15 ns here
# stands for about 0.21 ns routed
set clock_max_skew 0.15
set small_tree_buffer sg13g2_buf_4
# Lead of each SRAM clock over its read registers at slow, about two levels of the tree
set sram_clock_lead 0.30
set sram_clock_levels 5
set setup_margin 0.1
set hold_margin 0.1
# Sign-off extracts the slow corner with about 11% more capacitance than the flow's nominal rules,
# so the tree and route stages repair slew and load with 15% of each limit in hand
set limit_margin 15

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Global routing overflow that detailed routing is left to close: at most two tracks in all,
# one in any gcell. The 1.1 layout left one track over in a gcell by a ring macro's corner,
# which wider channels and halos moved but did not clear.
set route_overflow_allowance 2
# Hold on the global routes is repaired to the tree stage's margin. The detailed routes and their
# extraction take about 0.07 ns more at the SRAM data inputs, which the ECO stage repairs on the
# extracted layout; a margin of 0.17 ns for every endpoint had put 4,128 hold buffers on the scan
# paths of the 1.1 layout.
set route_hold_margin 0.1
# Power recovery on the global routes keeps this much setup slack. Sign-off read the 1.2 layout
# 0.116 ns worse than the flow, and a trial with no margin kept only +0.133 ns.
set route_recovery_margin 0.4
set diode_cell sg13g2_antennanp
set antenna_margin 30

# ECO on the extracted layout. The hold margin covers the 0.021 ns by which sign-off's extraction
# read hold worse than the flow's at the freeze.
set eco_hold_margin 0.03
# The SRAM inputs keep the least hold of the block, and sign-off reads them 0.021 ns worse than the
# flow, so they are padded to 0.06 ns, which leaves 0.03 ns or more at sign-off. The padding goes on
# these pins alone, because the hold repair also pads endpoints that already meet its margin.
set eco_sram_hold_margin 0.06
set sram_hold_buffer sg13g2_buf_1
set sram_hold_rounds 4

# Finishing and extraction. The technology LEF gives no via resistance: these are the kit's.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Hand-off views, one session for each corner
set view_dir build/views
set cell_libs(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C
array set view_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
# The kit's extraction rules are nominal; the slow and fast corners take 12% more and less capacitance
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
