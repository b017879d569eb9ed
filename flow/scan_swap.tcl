# Scan flops in place of plain flops

source flow/common.tcl
load_stage 1_floorplan

# Replace an instance by one of another master under the same name, keeping its connections and
# its placement region
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    return $inst
}

# Swap each flop for its scan twin and hang its scan enable on the port; scan data is left for stitching
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set already 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists scan_twin($name)]} {
        set inst [replace_master $inst [$db findMaster $scan_twin($name)]]
        incr swapped
    } elseif {[string match sg13g2_sdf* $name]} {
        incr already
    } else {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
}
puts "scan flops: $swapped swapped, $already already scan flops"

# List what is still a plain sequential cell, clock gates aside
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isSequential] && ![string match sg13g2_sdf* $name] && $name ni $clock_gate_cells && ![$master isBlock]} {
        puts "not a scan flop: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "plain sequential cells left: $plain"

save_stage 2_scan
