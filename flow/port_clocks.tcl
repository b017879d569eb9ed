# Port register clocks

# Clock, early and late arrival of a register clock pin's rising edge in one scene
proc edge_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {[regexp {\((clk|reg_clk) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return {}
}

# Arrival midway between early and late, as sign-off measures the port registers
proc middle_arrival {pin scene} {
    lassign [edge_arrival $pin $scene] clock early late
    if {$clock eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Register clock pins on port paths, by interface, which is the first word of the port names. Data
# pins alone count on the input side, so the clock, reset and test control ports drop out, and
# clock gates and macros are left out, as sign-off leaves them.
proc port_registers {} {
    global clock_gate_cells
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        dict lappend groups [lindex [split $name _] 0],[get_property $port direction] $name
    }
    set found {}
    dict for {key names} $groups {
        lassign [split $key ,] interface direction
        set ports [get_ports $names]
        if {$direction eq "input"} {
            set pins [get_fanout -from $ports -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $ports -startpoints_only -flat]
        }
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            if {![regexp {^(.*)/([A-Z_]+)$} $pin_name -> inst_name terminal]} {
                continue
            }
            if {($direction eq "input" && $terminal ni {D SCD}) || ($direction ne "input" && $terminal ne "CLK")} {
                continue
            }
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $clock_gate_cells} {
                continue
            }
            dict set found $interface $inst_name/CLK 1
        }
    }
    dict map {interface pins} $found {dict keys $pins}
}

# Clock cells between a register clock pin and the clock port
proc clock_depth {pin_name} {
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
    set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
    set depth 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        incr depth
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $depth
}
