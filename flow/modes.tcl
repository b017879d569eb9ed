# Functional and shift modes

# Time the shift mode beside the functional one at both corners. Both clocks run in phase while
# shifting, so the tree builder and hold repair must see the paths between them.
proc read_modes {} {
    global sdc_file shift_sdc_file cell_libs sram_masters sram_corner
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    foreach corner {slow fast} {
        set libs [list $cell_libs($corner)]
        foreach master $sram_masters {
            lappend libs [sram_view $master $sram_corner($corner)]
        }
        define_scene shift_$corner -mode shift -liberty $libs
    }
}

# Read both modes again once the tree stands, so that port budgets follow its mean arrival
proc reread_modes {} {
    global sdc_file shift_sdc_file
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
}

# Worst setup and hold slack of every scene
proc report_scenes {label} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts [format "%s: %-10s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
