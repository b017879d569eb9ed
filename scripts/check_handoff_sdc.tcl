# Hand-off constraints against the timing model alone

set sdc $::env(HANDOFF_SDC)
set liberty $::env(MODEL_LIBERTY)
set cell_liberty $::env(MODEL_CELLS)
set top $::env(MODEL_TOP)
set label [file tail $sdc]
puts "hand-off check: $label against [file tail $liberty]"
source [file join [file dirname [info script]] model_top.tcl]

# Hold every command to plain SDC on ports and clocks
set sdc_commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
    set_load set_input_delay set_output_delay set_max_delay set_false_path set_input_transition set_timing_derate}
set object_commands {get_ports get_clocks all_inputs all_outputs all_clocks}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set faults 0
set commands 0
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" $line])} {
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    incr commands
    set words [regexp -inline -all {\S+} $command]
    set first [lindex $words 0]
    if {$first ni $sdc_commands} {
        puts "$label:$number: '$first' is not a plain SDC command"
        incr faults
    }
    foreach {match inner} [regexp -all -inline {\[([A-Za-z_]\w*)} $command] {
        if {$inner ni $object_commands} {
            puts "$label:$number: '$inner' is not a port or clock query"
            incr faults
        }
    }
    if {[string first "\$" $command] >= 0 || [string first "-quiet" $command] >= 0} {
        puts "$label:$number: a variable or -quiet in '[string trim $command]'"
        incr faults
    }
    set command ""
}
if {$command ne "" || !$commands} {
    puts "$label: [expr {$commands ? "an unfinished command at the end" : "no commands"}]"
    incr faults
}

# Read the model in its top level, then the constraints
if {![llength [write_model_top $liberty $top]]} {
    puts "$label: no pins in [file tail $liberty]"
    exit 1
}
read_liberty $cell_liberty
read_liberty $liberty
read_verilog $top
link_design beamformer_top
if {[catch {read_sdc $sdc} message]} {
    puts "$label: $message"
    incr faults
}

# Every input needs a delay, a bound of its own or a case value, and every output a delay
set covered {}
foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay|set_max_delay|set_case_analysis) .*\[get_ports (\{[^\}]*\}|[^\s\]]+)\]} $line -> command patterns]} {
        foreach port [get_ports [string trim $patterns "{}"]] {
            dict set covered [get_full_name $port] 1
        }
    }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name ni $clock_ports && ![dict exists $covered $port_name]} {
        puts "$label: port $port_name has no delay, bound or case value"
        incr faults
    }
}

# The timer's own warnings are caught by the caller
check_setup -verbose -no_output_delay -multiple_clock -no_clock -generated_clocks -loops
report_checks -path_delay min_max -digits 3 -format end
if {$faults} {
    puts "HANDOFF SDC FAIL $label: $faults faults"
    exit 1
}
puts "HANDOFF SDC READ $label: $commands commands"
