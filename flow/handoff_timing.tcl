# Flat port timing and hand-off constraints of one corner and mode

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name beamformer_${mode}_$view_corner($corner)
set view_work build/views_work

# Read the routed netlist with this corner's views and extraction
read_liberty $cell_libs($corner)
foreach master $sram_masters {
    read_liberty $stage_dir/views/${master}_$sram_corner($corner).lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/beamformer_$view_corner($corner).spef

# Read the block's own constraints after the parasitics, as sign-off does, so that the port budgets
# count from the same register nearest the mean latency
set ::clock_tree_built 1
read_sdc $view_work/${mode}_flat.sdc
set reference {}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    dict set reference [lindex [split $chosen ,] 0] $::clock_arrival::chosen($chosen)
}
puts [format "%s flat: setup WNS %.3f ns, hold WNS %.3f ns" $name [worst_slack -max] [worst_slack -min]]

# Record the worst setup and hold slack of every port for the model check
set clock_ports {clk reg_clk}
set channel [open $view_work/$name.flat w]
foreach port_name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $port_name]
    set direction [get_property $port direction]
    if {$port_name in $clock_ports || $direction ni {input output}} {
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set slack none
        foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
            set value [get_property $path slack]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "none" || $value < $slack)} {
                set slack $value
            }
        }
        lappend slacks [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]
    }
    puts $channel "$port_name [join $slacks]"
}
close $channel

# Clock latency from the port with the port buffers. The timer takes a reference register's late
# arrival for setup budgets and its early one for hold, at inputs and outputs alike.
set latency {}
foreach clock {clk reg_clk} {
    if {![dict exists $reference $clock]} {
        error "no reference register for $clock in the constraints of $name"
    }
    set pin [dict get $reference $clock]
    dict set latency $clock [dict create \
        mean [format %.3f [mean_clock_arrival $clock]] \
        early [format %.3f [get_property $pin arrival_min_rise]] \
        late [format %.3f [get_property $pin arrival_max_rise]] \
        register [get_full_name $pin]]
    puts "$name $clock latency: [dict get $latency $clock]"
}

# Split constraint lines into whole commands, each with the comment lines right above it
proc split_commands {lines} {
    set commands {}
    set comments {}
    set command ""
    foreach line $lines {
        if {$command eq "" && [string match "#*" $line]} {
            lappend comments $line
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            lappend commands [list $comments [string trim $command]]
            set comments {}
            set command ""
        }
    }
    return $commands
}

# Hand-off constraints: plain SDC on the block's ports. Variables are written out, port budgets
# become delays from the clock port, and what names the block's inside is left out.
set channel [open $view_work/${mode}_handoff_source.sdc]
set handoff_lines [split [string trimright [read $channel] \n] \n]
close $channel
set edge_clock {}
set values {}
set body {}
set pending {}
foreach item [split_commands $handoff_lines] {
    lassign $item comments command
    if {$command eq ""} {
        if {[llength $body] && [lindex $body end] ne ""} {
            lappend body ""
        }
        set pending {}
        continue
    }

    # Variables carry their heading to the command that uses them
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> variable clock]} {
        dict set edge_clock $variable $clock
        lappend pending {*}$comments
        continue
    }
    if {[regexp {^set (\w+) (\[get_ports \{.*\}\])$} $command -> variable value]} {
        dict set values $variable [regsub -all {\s+} $value " "]
        lappend pending {*}$comments
        continue
    }
    if {[regexp {^if \{!\[info exists (\w+)\]\} \{\s*set \1 (\S+)\s*\}$} $command -> variable value]} {
        dict set values $variable $value
        lappend pending {*}$comments
        continue
    }

    # Drop the helper, internal pins, the block's fanout rule and its clock crossings
    if {[regexp {^(source|if|set) } $command] || [regexp {^set_max_fanout } $command]
        || [string match {*-from \[get_clocks*} $command]} {
        set pending {}
        continue
    }

    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $command -> delay_command direction variable side value rest]} {
        set clock [dict get $edge_clock $variable]
        set shift [dict get $latency $clock [expr {$side eq "max" ? "late" : "early"}]]
        set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
        set command [format "%s -clock %s -%s %.3f %s" $delay_command $clock $side $value $rest]
    }
    if {[regexp {^set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports (\w+)\]$} $command -> bound port]} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        set clock_pin [get_property $path endpoint_clock_pin]
        set cut [get_property $clock_pin arrival_min_rise]
        lappend comments [format "# The model's arc from %s counts the early clock latency of its synchronizer, %.3f ns" $port $cut]
        lappend comments "# here, which the block's own bound leaves out, so the bound is cut by as much."
        set command [format "set_max_delay %.3f -ignore_clock_latency -from \[get_ports %s\]" [expr {$bound - $cut}] $port]
    }
    if {[regexp {^set_timing_derate } $command] && [llength $comments]} {
        set comments {
            "# Derate for on-chip variation. The model's delay arcs are written without derates and take"
            "# these, while its setup and hold arcs already carry the block's own."
        }
    }
    dict for {variable value} $values {
        set command [string map [list "\$$variable" $value] $command]
    }
    if {[string first "\$" $command] >= 0} {
        error "hand-off constraints: no value for a variable in '$command'"
    }
    lappend body {*}$pending {*}$comments {*}[split $command \n]
    set pending {}
    if {[regexp {^set_clock_uncertainty -hold} $command]} {
        lappend body "set_propagated_clock \[all_clocks\]"
    }
}

set handoff [open $view_dir/$name.sdc w]
puts $handoff "# Beamformer hand-off constraints, [dict get {func func scan shift} $mode] mode, $view_corner($corner)"
puts $handoff "# Generated by flow/handoff_timing.tcl (make views) from the routed layout; do not edit"
puts $handoff "#"
puts $handoff "# Port budgets count from the mean clock arrival at the block's registers, as sign-off measures"
puts $handoff "# them: from the register nearest the mean latency, at its late arrival for setup and its early"
puts $handoff "# one for hold. The delays below are those budgets written from the clock's edge at the block's"
puts $handoff "# clock port, with this latency from the port in ns:"
puts $handoff "#"
puts $handoff "#   clock     mean    early   late    register"
dict for {clock figures} $latency {
    puts $handoff [format "#   %-9s %-7s %-7s %-7s %s" $clock {*}[dict values $figures]]
}
puts $handoff "#"
puts $handoff "# Your clock tree must reach each clock port early by the mean latency to keep the block's"
puts $handoff "# registers in step with yours. clk and reg_clk are asynchronous in operation, and the block"
puts $handoff "# bounds its crossings between them inside."
if {$mode eq "scan"} {
    puts $handoff "#"
    puts $handoff "# Shift runs with scan_en and scan_mode high. The capture cycle runs at the same 25 MHz with"
    puts $handoff "# scan_en low, and the scan model also holds its paths and the arcs of both test controls. To"
    puts $handoff "# time the capture cycle and the test controls, remove their case analysis (unset_case_analysis)"
    puts $handoff "# and keep the rest of this file."
}
puts $handoff ""
puts $handoff [join $body \n]
close $handoff
puts "hand-off constraints of $mode at $corner written to $view_dir"
