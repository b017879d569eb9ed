# Scan chains and scan enable tree

source flow/common.tcl
load_stage 5_place

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Follow a clock net back through gates, buffers and inverters to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_nets 0
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_net_[incr ::new_nets]]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Sort the flops by clock. A synchronizer's two stages form one unit, so that the first stage
# is always followed by its own second stage and no chain ends on it
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set units {clk {} reg_clk {}}
set unit_count {clk 0 reg_clk 0}
dict for {name inst} $flops {
    if {[regexp {^(.*)\.stage2(\$.*)?$} $name]} {
        continue
    }
    set members [list $inst]
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix]} {
        set second [dict keys $flops "$prefix.stage2*"]
        if {[llength $second] != 1} {
            error "no single second stage for $name"
        }
        lappend members [dict get $flops [lindex $second 0]]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    foreach member $members {
        if {[clock_port [[$member findITerm CLK] getNet]] ne $clock} {
            error "synchronizer stages of $name on different clocks"
        }
    }
    if {![dict exists $units $clock]} {
        error "flop $name is clocked from '$clock', neither clk nor reg_clk"
    }
    lassign [center $inst] x y
    dict lappend units $clock [list $x $y $members]
    dict incr unit_count $clock [llength $members]
}
set flop_count [dict size $flops]
puts "scan flops: $flop_count, [dict get $unit_count clk] on clk, [dict get $unit_count reg_clk] on reg_clk"

# Order units along a serpentine of columns of equal count. The first column runs up when
# upward is 1, and the walk starts at the column nearest to from_x.
proc serpentine {units columns upward from_x} {
    set units [lsort -integer -index 0 $units]
    set total [llength $units]
    if {$total == 0} {
        return {}
    }
    set first_x [lindex $units 0 0]
    set last_x [lindex $units end 0]
    if {abs($from_x - $last_x) < abs($from_x - $first_x)} {
        set units [lreverse $units]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set start [expr {$column * $total / $columns}]
        set end [expr {($column + 1) * $total / $columns - 1}]
        set slice [lsort -integer -index 1 [lrange $units $start $end]]
        if {($column % 2 == 0) != $upward} {
            set slice [lreverse $slice]
        }
        lappend order {*}$slice
    }
    return $order
}

proc column_count {units pitch odd} {
    if {![llength $units]} {
        return 1
    }
    set xs [lmap item $units {lindex $item 0}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set count [expr {max(1, round($width / $pitch))}]
    if {($count % 2 == 1) != $odd} {
        incr count
    }
    return $count
}

# The chain whose stripe holds the reg_clk flops takes them first, then one lockup latch
set pitch [expr {round($scan_column_pitch * $unit)}]
set register_units [dict get $units reg_clk]
set register_flops [dict get $unit_count reg_clk]
set core_units [lsort -integer -index 0 [dict get $units clk]]
set register_x [expr {[tcl::mathop::+ {*}[lmap item $register_units {lindex $item 0}]] / max(1, [llength $register_units])}]
set west_of_registers 0
foreach item $core_units {
    if {[lindex $item 0] < $register_x} {
        incr west_of_registers [llength [lindex $item 2]]
    }
}
set register_chain [expr {min($planned_chains - 1, $west_of_registers * $planned_chains / ($flop_count - $register_flops))}]
puts "reg_clk flops lead chain $register_chain, behind one lockup latch"

# Cut the clk flops into stripes from west to east, so that every chain has nearly the same length
set stripes {}
set taken 0
set index 0
for {set chain 0} {$chain < $planned_chains} {incr chain} {
    set goal [expr {($chain + 1) * $flop_count / $planned_chains}]
    if {$chain >= $register_chain} {
        set goal [expr {$goal - $register_flops}]
    }
    set stripe {}
    while {$index < [llength $core_units] && ($taken < $goal || $chain == $planned_chains - 1)} {
        set item [lindex $core_units $index]
        lappend stripe $item
        incr taken [llength [lindex $item 2]]
        incr index
    }
    lappend stripes $stripe
}

# Buffer a scan input at its pin and gate it with scan_mode, so that no functional path starts there
proc scan_input {chain} {
    global scan_port_buffer scan_gate_cell
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [pin_center $bterm] x y
    set buffer [add_cell $scan_port_buffer scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect [$bterm getNet]
    set gate [add_cell $scan_gate_cell scan_in_gate_$chain $x $y]
    [$gate findITerm A] connect [output_net $buffer X]
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    return [output_net $gate X]
}

# Stitch each chain: scan input, flops in order, lockup latch where the clock changes, and the
# scan output gated by scan_mode, so that it stays low and untimed in operation
set tie_nets {}
set chain_report [file join $report_dir scan_chains.txt]
set report [open $chain_report w]
for {set chain 0} {$chain < $planned_chains} {incr chain} {
    set from_x [lindex [pin_center [$block findBTerm "scan_in\[$chain\]"]] 0]
    set order {}
    if {$chain == $register_chain} {
        set register_order [serpentine $register_units [column_count $register_units $pitch 1] 1 $from_x]
        set last_x [lindex $register_order end 0]
        set stripe [lindex $stripes $chain]
        set order [concat $register_order [serpentine $stripe [column_count $stripe $pitch 1] 0 $last_x]]
    } else {
        set stripe [lindex $stripes $chain]
        set order [serpentine $stripe [column_count $stripe $pitch 0] 1 $from_x]
    }

    set previous [scan_input $chain]
    set previous_clock ""
    set previous_clock_net NULL
    set previous_inst NULL
    set length 0
    set latches 0
    set first ""
    foreach item $order {
        foreach inst [lindex $item 2] {
            set clock_net [[$inst findITerm CLK] getNet]
            set clock [clock_port $clock_net]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                if {$previous_clock ne "reg_clk"} {
                    error "chain $chain passes from $previous_clock to $clock"
                }
                lassign [$previous_inst getLocation] x y
                set latch [add_cell $lockup_cell scan_lockup_$chain $x $y]
                set tie [add_cell $tie_high_cell scan_lockup_tie_$chain $x $y]
                [$latch findITerm RESET_B] connect [output_net $tie L_HI]
                [$latch findITerm GATE_N] connect $previous_clock_net
                [$latch findITerm D] connect $previous
                set previous [output_net $latch Q]
                incr latches
            }
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set previous [output_net $inst Q]
            set previous_clock $clock
            set previous_clock_net $clock_net
            set previous_inst $inst
            if {$first eq ""} {
                set first [$inst getName]
            }
            incr length
        }
    }

    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver"
    }
    set port_cell [$driver getInst]
    set input [$port_cell findITerm A]
    if {$input eq "NULL"} {
        error "scan_out\[$chain\] is driven by [$port_cell getName], not by a port buffer"
    }
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
        $input disconnect
        lappend tie_nets $tie_net
    }
    lassign [$port_cell getLocation] x y
    set gate [add_cell $scan_gate_cell scan_gate_cell_$chain $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    $input connect [output_net $gate X]

    puts [format "chain %d: %d flops, %d lockup latch, from %s to %s" $chain $length $latches $first [$previous_inst getName]]
    puts $report "$chain $length $latches [$previous_inst getName]"
}
close $report

# Remove the ties that held the scan outputs low
foreach net [lsort -unique $tie_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Take down the scan enable buffers that repair left, and collect their scan enable pins
set scan_enable [[$block findBTerm scan_en] getNet]
set old_cells {}
set sinks {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCE"} {
            if {$inverted} {
                error "scan enable of [$inst getName] is inverted"
            }
            lappend sinks $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend old_cells $inst
            set next [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
            lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet] $next
        } else {
            error "scan_en reaches [$inst getName]/$pin, which is no scan enable"
        }
    }
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan enable: [llength $old_cells] repair cells removed, [llength $sinks] scan enable pins"

# Split pins into groups of at most the fanout limit by halving along the longer side
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set half [expr {$limit * ($groups / 2)}]
    concat [split_groups [lrange $items 0 $half-1] $limit] [split_groups [lrange $items $half end] $limit]
}

# Build the scan enable tree level by level, leaves first, and drive its root from the port
set level_items {}
foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    lappend level_items [list $iterm $x $y]
}
set level 0
while {1} {
    set groups [split_groups $level_items [expr {$level < 2 ? $scan_enable_fanout : $scan_enable_top_fanout}]]
    set buffer_cell [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
    set next_items {}
    set count 0
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [add_cell $buffer_cell scan_enable_${level}_$count $x $y]
        set net [output_net $buffer X]
        foreach item $group {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        lappend next_items [list [$buffer findITerm A] $x $y]
        incr count
    }
    puts "scan enable level $level: $count buffers ($buffer_cell)"
    set level_items $next_items
    incr level
    if {[llength $level_items] == 1} {
        [lindex $level_items 0 0] connect $scan_enable
        break
    }
}

# Keep the scan input buffers through repairs, which would take them out ahead of their gates
for {set chain 0} {$chain < $planned_chains} {incr chain} {
    [$block findInst scan_in_buffer_$chain] setDoNotTouch 1
}

# Legalize the new cells and join their supplies
global_connect
detailed_placement
check_placement -verbose

save_stage 6_stitch
write_verilog $stage_dir/6_stitch.v
set legal_placement 1
source flow/checks.tcl
