# SRAM clock check of a placed or routed DEF

source flow/common.tcl
set ::clock_tree_built 1
set def_file $::env(SRAM_CHECK_DEF)
if {![file exists $def_file]} {
    error "SRAM CLOCKS FAIL: no layout $def_file"
}

# Read the kit and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_timing_views
read_def $def_file
set_routing_layers -signal $signal_layers -clock $signal_layers
read_stage_constraints
source flow/modes.tcl
read_modes
source flow/sram_clocks.tcl

# Extract a routed layout as the final stage does, and estimate a placed one as the tree stage does
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
    foreach {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    set label "of [file tail $def_file], extracted"
} else {
    estimate_parasitics -placement
    set label "of [file tail $def_file], placement estimate"
}
check_sram_clocks $label
