# Cell list for the area table

set odb_file $::env(AREA_ODB)
set cells_file $::env(AREA_CELLS)

read_db $odb_file
puts "area cells: read $odb_file"
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Write every placed cell but fill with its area and signal pins
set channel [open $cells_file w]
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        incr fillers
        continue
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master isSequential]} {
        set kind sequential
    } else {
        set kind logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$iterm isOutputSignal]} {
            set direction o
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            set direction c
        } else {
            set direction i
        }
        lappend pins "$direction:[$mterm getName]=[$net getName]"
    }
    puts $channel [join [list cell [$inst getName] [$master getName] $kind [format %.4f $area] [join $pins " "]] "\t"]
    incr cells
}

# Ports, so that logic in front of an output is not left without a load
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $channel [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}
close $channel
puts "area cells: $cells cells written to $cells_file, $fillers fill cells left out"
