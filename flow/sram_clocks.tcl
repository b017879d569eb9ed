# SRAM clock lead

# Lead of each SRAM clock over its wrapper's earliest register, lowest and highest, in ns. The read
# registers bound the low side at slow and the high side at fast, the macros' own pin checks the
# other two (doc/plan.rst, SRAM clocks).
array set sram_lead_window {
    slow {0.0 2.0}
    fast {-0.1 1.6}
}

# Late clock arrival at a pin, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {[regexp {\((?:clk|reg_clk) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Clock of a pin, or nothing where no rising edge reaches it
proc arrival_clock {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {[regexp {\((\S+) \^\) r\s+-?[0-9.]+:-?[0-9.]+} $text -> clock]} {
        return $clock
    }
    return ""
}

# Earliest late arrival at a wrapper's registers, which take its SRAM's read data
proc read_register_arrival {wrapper corner} {
    set earliest ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $wrapper.* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set arrival [clock_arrival $name/CLK $corner]
            if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
            }
        }
    }
    return $earliest
}

# Measure every SRAM's lead at both corners and stop the run if one leaves its window
proc check_sram_clocks {label} {
    global sram_lead_window
    set macros [find_macros]
    set failures {}
    if {![dict size $macros]} {
        lappend failures "no SRAM macro found"
    }
    puts "SRAM clocks $label: lead of each macro over its earliest read register (ns)"
    puts [format "%-14s %-5s %10s %10s %8s %16s" wrapper corner macro register lead window]
    foreach corner {slow fast} {
        lassign $sram_lead_window($corner) low high
        set window [format "%.3f to %.3f" $low $high]
        dict for {wrapper macro} $macros {
            set pin [$macro getName]/A_CLK
            set clock [arrival_clock $pin $corner]
            set macro_arrival [clock_arrival $pin $corner]
            set registers [read_register_arrival $wrapper $corner]
            if {$clock ne "clk" || $macro_arrival eq "" || $registers eq ""} {
                puts [format "%-14s %-5s %10s %10s %8s %16s  FAIL" $wrapper $corner \
                    [expr {$macro_arrival eq "" ? "-" : $macro_arrival}] [expr {$registers eq "" ? "-" : $registers}] - $window]
                if {$registers eq ""} {
                    set cause "no clock arrival at the wrapper's registers"
                } elseif {$clock eq ""} {
                    set cause "no clock reaches [$macro getName]/A_CLK"
                } else {
                    set cause "[$macro getName]/A_CLK is clocked by $clock, not clk"
                }
                lappend failures "$wrapper at $corner: $cause, window $window ns"
                continue
            }
            set lead [expr {$registers - $macro_arrival}]
            set verdict ""
            if {$lead < $low || $lead > $high} {
                set verdict "  FAIL"
                lappend failures [format "%s (%s) at %s: lead %.3f ns outside the window %s ns" $wrapper \
                    [$macro getName] $corner $lead $window]
            }
            puts [format "%-14s %-5s %10.3f %10.3f %8.3f %16s%s" $wrapper $corner $macro_arrival $registers $lead \
                $window $verdict]
        }
    }
    if {[llength $failures]} {
        foreach failure $failures {
            puts "SRAM CLOCKS FAIL: $failure"
        }
        error "SRAM clock lead outside its window for [llength $failures] macro and corner pairs"
    }
    puts "SRAM CLOCKS PASS $label: [dict size $macros] macros within their windows at slow and fast"
}
