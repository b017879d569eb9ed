# Metal-only change of the released layout: STATUS bit 5, the new ID and the reset crossings

source flow/common.tcl
set ::clock_tree_built 1
set released build/flow/9_final.odb
read_timing_views
read_db $released
read_stage_constraints
source flow/modes.tcl
read_modes
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
puts "metal change: start from $released"

# Register of an RTL name, whatever suffix synthesis gave it
array set register_of {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
        set register_of($rtl_name) $inst
    }
}
proc register {name} {
    global register_of
    if {![info exists register_of($name)]} {
        error "metal change: register $name not found"
    }
    return $register_of($name)
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "metal change: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "metal change: [$inst getName]/$name is not connected"
    }
    return $net
}

proc signal_loads {net} {
    llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Clock port of a clock pin, and whether a clock gate lies on the way
proc clock_source {iterm} {
    set gated 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated 1
            set net [[pin $inst CLK] getNet]
        } elseif {[string match sg13g2_buf* $master]} {
            set net [[pin $inst A] getNet]
        } else {
            break
        }
    }
    return {}
}

# Nets of a buffer tree below a net, with their count of inverting stages
proc tree_nets {net {inversions 0}} {
    set nets [list [list $net $inversions]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[lindex [lmap term [$inst getITerms] {if {![$term isOutputSignal]} continue; set term}] 0] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[tree_nets $output [expr {$inversions + ($kind eq "inv")}]]
            }
        }
    }
    return $nets
}

# The net of a list with room for more loads nearest to a place
proc nearest_with_room {nets place what {room 1}} {
    global max_fanout
    set best NULL
    set best_distance 1e12
    foreach net $nets {
        if {[signal_loads $net] + $room > $max_fanout} {
            continue
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set far [distance [centre [$source getInst]] $place]
        if {$far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        error "metal change: no $what net with room for a load"
    }
    puts [format "metal change: %s from %s, %d loads, driver %.1f um away" $what [$best getName] \
        [signal_loads $best] $best_distance]
    return $best
}

# Note every cell and the pins of every net, to stop on any other change
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set cells_before [cell_state]
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# Spare groups, each used whole by one part of the change
set max_fanout 8
array set taken {}
proc spare {group kind} {
    global taken
    if {[info exists taken($group,$kind)]} {
        return $taken($group,$kind)
    }
    set inst [[ord::get_db_block] findInst spare_${group}_$kind]
    if {$inst eq "NULL"} {
        error "metal change: spare cell spare_${group}_$kind not found"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal change: spare_${group}_$kind is in use"
        }
    }
    set taken($group,$kind) $inst
    return $inst
}
set lost_group 6_11
set sync_group 6_12
set id_group 7_11

# Cut a spare input from its tie cell. The tie nets are held from repair, so the hold is lifted while
# the pin moves and set again.
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {![string match spare_*_low* [$net getName]]} {
            error "metal change: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
}

# Connect a pin to a net: a spare input loses its tie first, a used pin its old net
proc connect {inst pin_name net} {
    set iterm [pin $inst $pin_name]
    $inst setDoNotTouch 0
    if {[string match spare_* [$inst getName]] && ![$iterm isOutputSignal]} {
        untie $iterm
    } elseif {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "metal change: net $name exists"
    }
    return $net
}

# Sources of the change in the released netlist
set full_drop [pin_net [register u_detect.drops_full\[0\]] Q]
set late_drop [pin_net [register u_solver.drops_late\[0\]] Q]
set overrun [pin_net [register u_beam.overruns\[0\]] Q]
set state_decode [pin_net [register u_regs.u_host.state_decode] Q]
set state_finish [pin_net [register u_regs.u_host.state_finish] Q]
set access_write [pin_net [register u_regs.u_host.access_write] Q]
set read_flop(0) [register u_regs.u_host.reg_rdata\[0\]]
set read_flop(1) [register u_regs.u_host.reg_rdata\[1\]]
set read_flop(5) [register u_regs.u_host.reg_rdata\[5\]]

# The address decodes come from the gate that puts the sticky bit (refused) on read data bit 4: its
# other inputs select address 0x04 (A2) and address 0x00 (C1), whose ID bit 4 is 1.
set refused [pin_net [register u_regs.u_host.refused] Q]
set bit4_gate NULL
foreach iterm [$refused getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_a221oi_1" && [[$iterm getMTerm] getName] eq "A1"} {
        set bit4_gate $inst
    }
}
if {$bit4_gate eq "NULL"} {
    error "metal change: the read data gate of STATUS bit 4 was not found"
}
set status_select [pin_net $bit4_gate A2]
set id_select [pin_net $bit4_gate C1]
puts "metal change: address 0x04 decode [$status_select getName], address 0x00 decode [$id_select getName]"

# Clocks: lost on a free-running core clock leaf of the core register side, the synchronizer on the
# register clock leaf of the released status synchronizers
set lost_flop [spare $lost_group flop0]
set first_flop [spare $sync_group flop0]
set second_flop [spare $sync_group flop1]
proc free_leaves {patterns port} {
    global register_of
    set nets {}
    foreach name [concat {*}[lmap pattern $patterns {array names register_of $pattern}]] {
        set clock [pin $register_of($name) CLK]
        lassign [clock_source $clock] source gated
        if {$source eq $port && !$gated && [lsearch -exact $nets [$clock getNet]] < 0} {
            lappend nets [$clock getNet]
        }
    }
    return $nets
}
set lost_clock [nearest_with_room [free_leaves u_regs.u_core.* clk] [centre $lost_flop] "lost clock"]
set sync_clock [nearest_with_room [free_leaves {u_regs.u_filling*_sync.* u_regs.u_idle_sync.*} reg_clk] [centre $first_flop] \
    "synchronizer clock" 2]
foreach {net port} [list $lost_clock clk $sync_clock reg_clk] {
    if {[lindex [clock_source [lindex [$net getITerms] end]] 0] ne $port} {
        error "metal change: [$net getName] is not on $port"
    }
}

# Reset of lost: the core flops' reset tree after the scan reset multiplexer, found from the core idle
# flag, a core flop on the same reset
set reset_leaf [pin_net [register core_idle_q] RESET_B]
set reset_root $reset_leaf
while 1 {
    set source [driver $reset_root]
    set master [[[$source getInst] getMaster] getName]
    if {![string match sg13g2_buf* $master]} {
        break
    }
    set reset_root [pin_net [$source getInst] A]
}
puts "metal change: core flop reset tree from [[[driver $reset_root] getInst] getName]"
set reset_nets [lmap entry [tree_nets $reset_root] {
    if {[lindex $entry 1] % 2} continue
    lindex $entry 0
}]
set lost_reset [nearest_with_room $reset_nets [centre $lost_flop] "lost reset"]

# Scan enable for both multiplexers through the synchronizer group's buffer
set scan_buffer [spare $sync_group buffer]
set scan_enable_nets [lmap entry [tree_nets [[$block findBTerm scan_en] getNet]] {
    if {[lindex $entry 1] % 2} continue
    lindex $entry 0
}]
set scan_enable [nearest_with_room $scan_enable_nets [centre $scan_buffer] "scan enable"]

# Scan chains: each flop's scan input, back from the last flop of every chain in the stitching report
proc scan_input {inst} {
    set master [[$inst getMaster] getName]
    foreach name {SCD D} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && ($name eq "D" ? [string match *dllrq* $master] : 1)} {
            return $iterm
        }
    }
    return NULL
}
set chain_report [open build/flow/reports/scan_chains.txt]
set chains {}
foreach line [split [string trim [read $chain_report]] \n] {
    lassign $line chain length latches last
    set order {}
    set inst [$block findInst $last]
    if {$inst eq "NULL"} {
        error "metal change: last flop $last of chain $chain not found"
    }
    while {$inst ne "NULL"} {
        set order [linsert $order 0 $inst]
        set input [scan_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        # step back over buffers at the chain's head or between flops
        set source [driver [$input getNet]]
        set inst [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
        while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
            set source [driver [pin_net $inst A]]
            set inst [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
        }
    }
    set flops [llength [lmap inst $order {if {[string match *dllrq* [[$inst getMaster] getName]]} continue; set inst}]]
    if {$flops != $length} {
        error "metal change: chain $chain has $flops flops traced, $length in the report"
    }
    dict set chains $chain [list $order $length $latches $last]
}
close $chain_report
puts "metal change: [dict size $chains] scan chains traced"

# A link from one flop to the next of a chain, both on one clock, nearest to a place
proc nearest_link {place port kind} {
    global chains
    set best {}
    set best_distance 1e12
    dict for {chain entry} $chains {
        set order [lindex $entry 0]
        for {set index 1} {$index < [llength $order]} {incr index} {
            set from [lindex $order [expr {$index - 1}]]
            set to [lindex $order $index]
            set to_latch [string match *dllrq* [[$to getMaster] getName]]
            if {[string match *dllrq* [[$from getMaster] getName]]} {
                continue
            }
            if {$kind eq "latch" && !$to_latch || $kind eq "flop" && $to_latch} {
                continue
            }
            if {[lindex [clock_source [pin $from CLK]] 0] ne $port} {
                continue
            }
            if {!$to_latch && [lindex [clock_source [pin $to CLK]] 0] ne $port} {
                continue
            }
            set input [scan_input $to]
            if {[[driver [$input getNet]] getInst] ne $from} {
                continue
            }
            set far [expr {[distance [centre $from] $place] + [distance [centre $to] $place]}]
            if {$far < $best_distance} {
                set best [list $chain $from $to $input]
                set best_distance $far
            }
        }
    }
    if {![llength $best]} {
        error "metal change: no $port link to a $kind found"
    }
    lassign $best chain from to input
    puts [format "metal change: joins chain %s between %s and %s (%.1f um)" $chain [$from getName] [$to getName] $best_distance]
    return $best
}
set lost_link [nearest_link [centre $lost_flop] clk flop]
set sync_link [nearest_link [centre $first_flop] reg_clk latch]

# Old read data functions of bits 0, 1 and 5
foreach bit {0 1 5} {
    set read_old($bit) [pin_net $read_flop($bit) D]
}

# lost: set by bit 0 of the full-queue and late drop counters and of the overrun counter, held by its
# own output, and taken from the scan chain in shift
set lost [new_net lost]
set no_drop [new_net lost_no_drop]
set no_overrun [new_net lost_no_overrun]
set lost_next [new_net lost_next]
set lost_scan [new_net lost_scan_d]
connect [spare $lost_group nor] A $full_drop
connect [spare $lost_group nor] B $late_drop
connect [spare $lost_group nor] Y $no_drop
connect [spare $lost_group aoi] A1 $lost
connect [spare $lost_group aoi] A2 $lost
connect [spare $lost_group aoi] B1 $overrun
connect [spare $lost_group aoi] Y $no_overrun
connect [spare $lost_group nand] A $no_drop
connect [spare $lost_group nand] B $no_overrun
connect [spare $lost_group nand] Y $lost_next
lassign $lost_link lost_chain chain_from chain_to chain_input
set lost_scan_in [$chain_input getNet]
connect [spare $lost_group mux] A0 $lost_next
connect [spare $lost_group mux] A1 $lost_scan_in
connect [spare $lost_group mux] X $lost_scan
connect $lost_flop D $lost_scan
connect $lost_flop CLK $lost_clock
connect $lost_flop RESET_B $lost_reset
connect $lost_flop Q $lost
connect $chain_to [[$chain_input getMTerm] getName] $lost
set scan_ends [list "[$chain_to getName]/[[$chain_input getMTerm] getName]" after_lost]

# Synchronizer into the register clock. Its flops have no reset, as the released status
# synchronizers: the reset pins are held high by an inverter from the group's tie cell.
set sync_first [new_net lost_sync_first]
set sync_second [new_net lost_sync]
set sync_second_n [new_net lost_sync_n]
set sync_scan [new_net lost_sync_scan_d]
set sync_reset [new_net lost_sync_reset_n]
set scan_select [new_net lost_scan_enable]
connect [spare $sync_group inverter1] Y $sync_reset
connect $scan_buffer A $scan_enable
connect $scan_buffer X $scan_select
connect [spare $lost_group mux] S $scan_select
lassign $sync_link sync_chain chain_from chain_to chain_input
set sync_scan_in [$chain_input getNet]
connect [spare $sync_group mux] A0 $lost
connect [spare $sync_group mux] A1 $sync_scan_in
connect [spare $sync_group mux] S $scan_select
connect [spare $sync_group mux] X $sync_scan
connect $first_flop D $sync_scan
connect $first_flop CLK $sync_clock
connect $first_flop RESET_B $sync_reset
connect $first_flop Q $sync_first
connect $second_flop D $sync_first
connect $second_flop CLK $sync_clock
connect $second_flop RESET_B $sync_reset
connect $second_flop Q $sync_second
connect $second_flop Q_N $sync_second_n
connect $chain_to [[$chain_input getMTerm] getName] $sync_second
lappend scan_ends "[$chain_to getName]/[[$chain_input getMTerm] getName]" after_synchronizer

# A local read: read data takes the value of a local register at address 0x00 or 0x04 in the decode
# or finish cycle of a read. An access to these addresses never reaches the finish cycle, but the
# read data register takes the local value there too, so the change must hold in that state as well.
set update_n [new_net local_read_update_n]
set local_read [new_net local_read]
connect [spare $sync_group nor] A $state_decode
connect [spare $sync_group nor] B $state_finish
connect [spare $sync_group nor] Y $update_n
connect [spare $id_group nor] A $update_n
connect [spare $id_group nor] B $access_write
connect [spare $id_group nor] Y $local_read

# ID bits 0 and 1 change from 1 and 0 to 0 and 1, so a read of ID inverts both
set id_read_n [new_net id_read_n]
set id_read [new_net id_read]
connect [spare $id_group nand] A $id_select
connect [spare $id_group nand] B $local_read
connect [spare $id_group nand] Y $id_read_n
connect [spare $id_group inverter0] A $id_read_n
connect [spare $id_group inverter0] Y $id_read
foreach {bit group} [list 0 $id_group 1 $lost_group] {
    set read_new($bit) [new_net read_data_next_$bit]
    connect [spare $group xor] A $read_old($bit)
    connect [spare $group xor] B $id_read
    connect [spare $group xor] X $read_new($bit)
    connect $read_flop($bit) D $read_new($bit)
}

# STATUS bit 5 reads 0 today, so a read of STATUS takes the synchronized flag into it
set status_read_n [new_net status_read_n]
set read_old_n [new_net read_data_5_n]
set read_new(5) [new_net read_data_next_5]
connect [spare $sync_group nand] A $status_select
connect [spare $sync_group nand] B $local_read
connect [spare $sync_group nand] Y $status_read_n
connect [spare $sync_group inverter0] A $read_old(5)
connect [spare $sync_group inverter0] Y $read_old_n
connect [spare $sync_group oai] A1 $status_read_n
connect [spare $sync_group oai] A2 $sync_second_n
connect [spare $sync_group oai] B1 $read_old_n
connect [spare $sync_group oai] Y $read_new(5)
connect $read_flop(5) D $read_new(5)

# Constant nets of the released netlist, from each tie cell through its buffers and inverters. The spares'
# own tie nets stay out.
proc constant_nets {value} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_tie(hi|lo)$} $master -> level] || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [[lindex [lmap term [$inst getITerms] {if {![$term isOutputSignal]} continue; set term}] 0] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach entry [tree_nets $output] {
            lassign $entry net inversions
            if {(($level eq "hi") + $inversions) % 2 == $value} {
                lappend nets $net
            }
        }
    }
    return $nets
}
set high_nets [constant_nets 1]
puts "metal change: [llength $high_nets] constant-high nets"

# Each reset seen in the other domain: the first stage takes the reset at its data input, and both
# stages lose their clear, which goes to a constant-high net with room. The first stage's data input
# was on such a net, since a flop cleared by its own input needs no tie.
set reset_taps {}
foreach seen {u_regs.u_core_reset_seen u_regs.u_reg_reset_seen} {
    set first [register $seen.stage1]
    set second [register $seen.stage2]
    set reset [pin_net $first RESET_B]
    if {[pin_net $second RESET_B] ne $reset} {
        error "metal change: the stages of $seen are on different resets"
    }
    if {[lsearch -exact $high_nets [pin_net $first D]] < 0} {
        error "metal change: $seen.stage1/D is not on a constant-high net"
    }
    connect $first D $reset
    foreach flop [list $first $second] {
        set high [nearest_with_room $high_nets [centre $flop] "$seen clear"]
        connect $flop RESET_B $high
        lappend reset_taps $high
    }
    lappend reset_taps $reset
}

# The register side finishes an access as in reset also when the core is seen down in the finish
# cycle: every use of finish_in_reset but its own hold and the scan chain moves to
# finished_in_reset = finish_in_reset | !core_up, made by a group of its own.
set finish_flop [register u_regs.u_host.finish_in_reset]
set finish [pin_net $finish_flop Q]
set hold_gate [[driver [pin_net $finish_flop D]] getInst]
set finish_inverter NULL
foreach iterm [$finish getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [[$iterm getMTerm] getName] eq "A"} {
        set finish_inverter $inst
    }
}
if {$finish_inverter eq "NULL"} {
    error "metal change: no inverter of finish_in_reset"
}
set finish_n [pin_net $finish_inverter Y]
if {[lsearch [lmap iterm [$finish_n getITerms] {$iterm getInst}] $hold_gate] < 0} {
    error "metal change: the hold of finish_in_reset does not read its inverter"
}
set finish_uses {}
foreach iterm [$finish getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $finish_inverter && $name ni {SCD D}} {
        lappend finish_uses $iterm
    }
}
set finish_n_uses {}
foreach iterm [$finish_n getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $hold_gate} {
        lappend finish_n_uses $iterm
    }
}
if {![llength $finish_uses] || ![llength $finish_n_uses]} {
    error "metal change: uses of finish_in_reset not found"
}
set finish_group 5_12
set core_up_nets [lmap entry [tree_nets [pin_net [$block findInst u_regs.u_core_reset_seen.u_bypass.u_cell] X]] {
    if {[lindex $entry 1] % 2} continue
    lindex $entry 0
}]
set core_up [nearest_with_room $core_up_nets [centre [spare $finish_group nand]] "core up"]
set finished [new_net finished_in_reset]
set finished_n [new_net finished_in_reset_n]
connect [spare $finish_group nand] A $finish_n
connect [spare $finish_group nand] B $core_up
connect [spare $finish_group nand] Y $finished
connect [spare $finish_group inverter0] A $finished
connect [spare $finish_group inverter0] Y $finished_n
foreach iterm $finish_uses {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $finished
}
foreach iterm $finish_n_uses {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $finished_n
}
puts "metal change: finished_in_reset takes [llength $finish_uses] and [llength $finish_n_uses] uses of finish_in_reset"

# Every tapped net within the fanout limit
foreach net [list $full_drop $late_drop $overrun $state_decode $state_finish $access_write $status_select $id_select \
    $lost_clock $sync_clock $lost_reset $scan_enable $lost $sync_second {*}$reset_taps $finish_n $core_up $finished] {
    if {[signal_loads $net] > $max_fanout} {
        error "metal change: [$net getName] drives [signal_loads $net] pins"
    }
}

# Touched nets: those whose pins changed. No cell may have changed.
set cells_after [cell_state]
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        error "metal change: cell $name changed"
    }
}
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "metal change: cells added"
}
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        lappend touched $net
    }
}
puts "metal change: [llength $touched] nets touched"

# New chain lengths for the scan shift simulation
file mkdir $report_dir
set channel [open $report_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    lassign $entry order length latches last
    incr length [expr {($chain == $lost_chain) + 2 * ($chain == $sync_chain)}]
    puts $channel "$chain $length $latches $last"
}
close $channel

# Used spares and touched nets for the record
set channel [open $report_dir/metal_change.txt w]
foreach group [list $lost_group $sync_group $id_group $finish_group] {
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *tie* [$inst getName]]} {
                    puts $channel "used [$inst getName] [[$inst getMaster] getName]"
                    break
                }
            }
        }
    }
}
foreach {pin what} $scan_ends {
    puts $channel "scan $pin $what"
}
foreach net $touched {
    puts $channel "touched [$net getName] [signal_loads $net]"
}
close $channel

write_db $stage_dir/8_patched.odb
puts "metal change: wrote $stage_dir/8_patched.odb"
