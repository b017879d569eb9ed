# Checks and final database of the metal-only change

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_rerouted
source flow/modes.tcl
read_modes
set block [ord::get_db_block]

# Antennas of the new wires. A miss is mended by taking the branch up a layer, never by a diode.
set antenna_count [check_antennas -report_file [file join $report_dir metal_antenna.rpt]]
puts "metal finish: $antenna_count antenna violations"

# Time the extracted layout at both corners
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules -for_timing
with_output_to_variable summary {report_scenes "metal change"}
puts $summary

# Slack of each new path's end, setup at slow and hold at fast, in both modes
proc end_slack {pin kind scene} {
    set side [expr {[string match spare_*/Y $pin] ? "-through" : "-to"}]
    set paths [find_timing_paths $side $pin -path_delay $kind -scene $scene]
    if {![llength $paths]} {
        return untimed
    }
    format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]
}
set ends {}
foreach {inst pin what} {
    spare_6_11_flop0 D "lost from the counters"
    spare_6_12_flop0 D "synchronizer first stage"
    spare_6_12_flop1 D "synchronizer second stage"
} {
    lappend ends "$inst/$pin" $what
}
foreach bit {0 1 5} {
    foreach inst [$block getInsts] {
        if {[string match "u_regs.u_host.reg_rdata\\\[$bit\\\]\$*" [string map {\\ {}} [$inst getName]]]} {
            lappend ends "[$inst getName]/D" "read data bit $bit"
        }
    }
}
foreach name {u_regs.u_core_reset_seen.stage1 u_regs.u_reg_reset_seen.stage1} {
    foreach inst [$block getInsts] {
        if {[string match "$name\$*" [$inst getName]]} {
            lappend ends "[$inst getName]/D" "reset seen, first stage"
        }
    }
}
lappend ends spare_5_12_nand/Y "finished in reset"
set channel [open $report_dir/metal_change.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^scan (\S+) (\S+)$} $line -> pin what]} {
        lappend ends $pin "scan path $what"
    }
}
close $channel
set table [format "%-48s %-28s %9s %9s %9s %9s" "end" "path" "setup" "hold" "shift" "shift"]
append table \n [format "%-48s %-28s %9s %9s %9s %9s" "" "" "slow" "fast" "setup" "hold"]
set worst_hold 1e9
foreach {pin what} $ends {
    set figures [list [end_slack $pin max slow] [end_slack $pin min fast] [end_slack $pin max shift_slow] \
        [end_slack $pin min shift_fast]]
    append table \n [format "%-48s %-28s %9s %9s %9s %9s" [string map {\\ {}} $pin] $what {*}$figures]
    foreach figure $figures {
        if {[string is double -strict $figure] && $figure < $worst_hold} {
            set worst_hold $figure
        }
    }
}
puts $table

# Arrival of each reset at the other domain's reset-seen synchronizer and at the handshake
# synchronizer of the same direction, at slow. Both arrive after the launching edge, so they lie at
# most the later arrival apart, and while that stays well below the receiving clock's period the two
# first stages take the reset at most one edge apart. The handshake's path runs through a flop's
# clear to its output, which timing leaves out unless clear arcs are enabled.
set sta_preset_clear_arcs_enabled 1
proc first_stage {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$name\$*" [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "metal finish: $name not found"
}
append table \n\n [format "%-24s %-44s %9s" "reset" "first stage" "arrival"]
foreach {reset seen link period} {
    u_core_reset.stage2 u_regs.u_core_reset_seen.stage1 u_regs.u_response_sync.stage1 40.0
    u_reg_reset.stage2 u_regs.u_reg_reset_seen.stage1 u_regs.u_request_sync.stage1 9.708
} {
    set from [get_pins [first_stage $reset]/CLK]
    set latest 0
    foreach stage [list $seen $link] {
        set to [first_stage $stage]/D
        set paths [find_timing_paths -from $from -to [get_pins $to] -path_delay max -scene slow -unconstrained]
        if {![llength $paths]} {
            error "metal finish: no path from $reset to $to"
        }
        set arrival [expr {[[lindex $paths 0] arrival] * 1e9}]
        append table \n [format "%-24s %-44s %9.3f" $reset [string map {\\ {}} $to] $arrival]
        set latest [expr {max($latest, $arrival)}]
    }
    append table \n [format "%-24s %-44s %9.3f" $reset "spread at most, against a period of $period" $latest]
    if {$latest > $period / 2} {
        error "metal finish: $reset reaches the two first stages up to [format %.3f $latest] ns apart"
    }
}

# Each domain's end of the handshake and its configuration clear from the reset-seen synchronizer's
# output. A false request or response in the cycle before must be undone before the next edge, so
# the paths through those clears to every reader are timed here.
append table \n\n [format "%-40s %-60s %9s" "from" "worst end through the clears" "setup"]
foreach seen {u_regs.u_core_reset_seen.stage2 u_regs.u_reg_reset_seen.stage2} {
    set paths [find_timing_paths -from [get_pins [first_stage $seen]/CLK] -path_delay max -scene slow]
    if {![llength $paths]} {
        error "metal finish: no path from $seen"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    append table \n [format "%-40s %-60s %9.3f" $seen [string map {\\ {}} [get_full_name [$path endpoint]]] $slack]
    if {$slack < 0} {
        error "metal finish: a path from $seen through the clears misses by [format %.3f $slack] ns"
    }
}
set sta_preset_clear_arcs_enabled 0
puts $table

set timing_report [file join $report_dir metal_timing.txt]
set channel [open $timing_report w]
puts $channel $summary
puts $channel $table
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach {pin what} $ends {
    set side [expr {[string match spare_*/Y $pin] ? "-through" : "-to"}]
    report_checks $side $pin -path_delay max -scene slow -digits 3 >> $timing_report
    report_checks $side $pin -path_delay min -scene fast -digits 3 >> $timing_report
}

# Stop on a miss of the new paths or of the whole block
set worst [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {worst_slack -max -scene $scene}] \
    {*}[lmap scene {slow fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]
if {$antenna_count || $worst < 0 || $worst_hold < 0} {
    error "metal finish: $antenna_count antenna violations, worst slack $worst ns, worst new path $worst_hold ns"
}

save_stage 9_final
write_verilog -remove_cells $fill_cells $stage_dir/9_final.v
write_verilog -include_pwr_gnd $stage_dir/9_final_power.v
write_sdc $stage_dir/9_final.sdc
