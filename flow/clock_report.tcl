# Clock tree report

source flow/sram_clocks.tcl
source flow/port_clocks.tcl
set clock_report [file join $report_dir clock_tree.txt]
set block [ord::get_db_block]

# Rising-edge clock arrival, early and late, at a pin in one scene
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {[regexp {\((clk|reg_clk) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return {}
}

proc clock_pin {iterm} {
    expr {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK"
        || [[$iterm getMTerm] getName] in {CLK GATE_N A_CLK})}
}

# Collect the register clock pins below a net, through the tree's buffers
proc sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[sinks_below [$output getNet]]
                }
            }
        } elseif {[clock_pin $iterm] && $master ni $::clock_gate_cells && ![[$inst getMaster] isBlock]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Find every register clock pin and the clock gate above it
set register_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $clock_gate_cells} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
            lappend register_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            dict set gates [$inst getName] [sinks_below $net]
        }
    }
}
puts "clock report: [llength $register_pins] register clock pins, [dict size $gates] clock gates"

# Record the late arrival of every register clock pin in each scene
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
    foreach pin $register_pins {
        set found [rise_arrival $pin $scene]
        if {[llength $found]} {
            lassign $found clock early late
            set arrival($scene,$pin) $late
            set owner($pin) $clock
        }
    }
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {$high - $low}]
}

set channel [open $clock_report w]

# Latency and skew of each clock in each scene
puts $channel "Latency and skew by clock, rising edge, late arrival at register clock pins (ns)"
puts $channel [format "%-8s %-11s %7s %8s %8s %7s" clock scene pins min max skew]
foreach clock {clk reg_clk} {
    foreach scene $scenes {
        set values {}
        foreach pin $register_pins {
            if {[info exists arrival($scene,$pin)] && $owner($pin) eq $clock} {
                lappend values $arrival($scene,$pin)
            }
        }
        if {![llength $values]} {
            puts $channel [format "%-8s %-11s %7d   no arrival found" $clock $scene 0]
            continue
        }
        lassign [spread $values] low high skew
        puts $channel [format "%-8s %-11s %7d %8.3f %8.3f %7.3f" $clock $scene [llength $values] $low $high $skew]
    }
}

# Latency and skew of each clock-gate group against the whole clock
foreach scene {slow fast} {
    puts $channel "\nClock-gate groups at $scene: gate arrival, registers' latency and skew (ns)"
    puts $channel [format "%-52s %5s %7s %8s %8s %7s" gate pins gate min max skew]
    set gated {}
    dict for {gate pins} $gates {
        set values {}
        foreach pin $pins {
            if {[info exists arrival($scene,$pin)]} {
                lappend values $arrival($scene,$pin)
                dict set gated $pin 1
            }
        }
        set gate_arrival [lindex [rise_arrival $gate/CLK $scene] 2]
        if {![llength $values]} {
            puts $channel [format "%-52s %5d %7s   no register found" $gate 0 $gate_arrival]
            continue
        }
        lassign [spread $values] low high skew
        puts $channel [format "%-52s %5d %7.3f %8.3f %8.3f %7.3f" $gate [llength $values] $gate_arrival $low $high $skew]
    }
    set values {}
    foreach pin $register_pins {
        if {![dict exists $gated $pin] && [info exists arrival($scene,$pin)] && $owner($pin) eq "clk"} {
            lappend values $arrival($scene,$pin)
        }
    }
    lassign [spread $values] low high skew
    puts $channel [format "%-52s %5d %7s %8.3f %8.3f %7.3f" "clk, no gate" [llength $values] - $low $high $skew]
}

# Each SRAM clock pin against the registers of its wrapper, which take its read data
foreach scene {slow fast} {
    puts $channel "\nSRAM clocks at $scene: macro arrival, read registers' latency, lead of the macro (ns)"
    puts $channel [format "%-14s %-10s %5s %8s %8s %8s %9s %9s" wrapper pin pins macro min max "lead min" "lead max"]
    dict for {wrapper macro} [find_macros] {
        set values {}
        foreach pin $register_pins {
            if {[string match $wrapper.* $pin] && [info exists arrival($scene,$pin)]} {
                lappend values $arrival($scene,$pin)
            }
        }
        foreach pin_name [sram_clock_pins $macro] {
            set macro_arrival [lindex [rise_arrival [$macro getName]/$pin_name $scene] 2]
            if {$macro_arrival eq "" || ![llength $values]} {
                puts $channel [format "%-14s %-10s   no arrival found" $wrapper $pin_name]
                continue
            }
            lassign [spread $values] low high skew
            puts $channel [format "%-14s %-10s %5d %8.3f %8.3f %8.3f %9.3f %9.3f" $wrapper $pin_name [llength $values] \
                $macro_arrival $low $high [expr {$low - $macro_arrival}] [expr {$high - $macro_arrival}]]
        }
    }
}

# Port registers of each interface against their clock's mean arrival, as sign-off measures them
set port_pins [port_registers]
foreach scene {slow fast} {
    puts $channel "\nPort registers at $scene: depth in clock cells, arrival midway between early and late (ns)"
    puts $channel [format "%-8s %-8s %5s %7s %8s %8s %8s %8s" interface clock pins depth mean min max offset]
    dict for {interface pins} $port_pins {
        foreach clock {clk reg_clk} {
            set values {}
            set depths {}
            foreach pin $pins {
                if {[lindex [edge_arrival $pin $scene] 0] eq $clock} {
                    lappend values [middle_arrival $pin $scene]
                    lappend depths [clock_depth $pin]
                }
            }
            if {![llength $values]} {
                continue
            }
            set mean [mean_clock_arrival $clock $scene]
            lassign [spread $values] low high
            lassign [spread $depths] shallow deep
            set offset [expr {max($high - $mean, $mean - $low)}]
            puts $channel [format "%-8s %-8s %5d %7s %8.3f %8.3f %8.3f %8.3f" $interface $clock [llength $values] \
                [expr {$shallow == $deep ? $shallow : "$shallow-$deep"}] $mean $low $high $offset]
        }
    }
}
close $channel

set channel [open $clock_report]
puts [read $channel]
close $channel
