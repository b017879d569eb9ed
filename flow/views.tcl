# Hand-off views of one corner

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set name beamformer_$view_corner($corner)
file mkdir $view_dir

# Read this corner's libraries alone. With several corners in one session, the fast view would take
# the slow clock-to-output times and hide hold misses at the top.
read_liberty $cell_libs($corner)
foreach master $sram_masters {
    read_liberty [sram_view $master $sram_corner($corner)]
}
read_db $stage_dir/9_final.odb

# Constraints without the driving cells, which name the slow library and would count the port
# buffer's delay into every arc of the model
set sdc_dir $view_dir/sdc
file mkdir $sdc_dir
foreach source [glob constraints/*.sdc] {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $sdc_dir/[file tail $source] w]
    foreach line $lines {
        if {![string match *set_driving_cell* $line]} {
            puts $channel $line
        }
    }
    close $channel
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_file]
source $platform/setRC.tcl

# Extract and write the parasitics, then time the model on them
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/nominal.spef

# Scale every capacitance of the nominal extraction to this corner
set scale $capacitance_scale($corner)
set source [open $view_dir/nominal.spef]
set target [open $view_dir/$name.spef w]
set in_caps 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set words [split $line]
        set line [join [lreplace $words end end [expr {[lindex $words end] * $scale}]]]
    } elseif {[string match {\*CAP*} $line]} {
        set in_caps 1
    } elseif {[string match {\**} $line]} {
        set in_caps 0
    } elseif {$in_caps && $line ne ""} {
        set words [split $line]
        set line [join [lreplace $words end end [expr {[lindex $words end] * $scale}]]]
    }
    puts $target $line
}
close $source
close $target
file delete $view_dir/nominal.spef
read_spef $view_dir/$name.spef
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns" $name [worst_slack -max] [worst_slack -min]]

# Abstract, netlist and constraints once, with the typical corner
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells $fill_cells $view_dir/$design.v
    file copy -force $stage_dir/9_final.gds $view_dir/$design.gds
    foreach source [glob constraints/*.sdc] {
        file copy -force $source $view_dir/[file tail $source]
    }
}
puts "views of $corner written to $view_dir"
