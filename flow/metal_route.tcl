# Routing of the nets that the metal-only change touched

source flow/common.tcl
read_db $stage_dir/8_patched.odb
set block [ord::get_db_block]

# Touched nets, from the change's record
set touched {}
set channel [open $report_dir/metal_change.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^touched (\S+) } $line -> name]} {
        dict set touched $name 1
    }
}
close $channel
puts "metal route: [dict size $touched] touched nets"

# Shapes of a routed net: each wire segment on its layer and each via at its place
set shape_walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_shapes {wire} {
    global shape_walk shape
    set shapes {}
    $shape_walk begin $wire
    while {[$shape_walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# The router moves the wires of neighbouring nets, whatever their wire type, so every other net is
# held by copying its wires into special wires, which the router keeps, and marking it special for the
# route. Its own wires stay as they are, and its shapes are noted to prove it afterwards.
set held {}
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        lappend touched_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    set shapes [wire_shapes [$net getWire]]
    set signature([$net getName]) [zlib crc32 $shapes]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
if {[llength $touched_nets] != [dict size $touched]} {
    error "metal route: [llength $touched_nets] of [dict size $touched] touched nets found"
}
puts "metal route: [llength $held] nets held"

# Route the touched nets alone
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
set drc_report [file join $report_dir metal_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# The router's report also lists the held nets' own vias, which it reads twice while they are special:
# count the violations of the touched nets
set drc_count 0
set listed 0
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type} $line]} {
        incr listed
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $touched $name]} {
                incr drc_count
                break
            }
        }
    }
}
close $channel
puts "metal route: $listed violations listed, $drc_count of them on touched nets"

# Give the held nets back their own wires alone, and stop if any of them changed
set changed {}
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL" || [zlib crc32 [wire_shapes [$net getWire]]] != $signature([$net getName])} {
        lappend changed [$net getName]
    }
}
set unrouted [lmap net $touched_nets {if {[$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue; $net getName}]
puts "metal route: $drc_count router violations, [llength $changed] held nets changed, [llength $unrouted] touched nets unrouted"
if {$drc_count || [llength $changed] || [llength $unrouted]} {
    error "metal route: held nets changed: [lrange $changed 0 9]; unrouted: $unrouted"
}
write_db $stage_dir/8_rerouted.odb
puts "metal route: wrote $stage_dir/8_rerouted.odb"
