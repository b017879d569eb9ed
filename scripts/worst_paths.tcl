# Worst paths by group

# Inputs: the sign-off run's folder, mode, corner, check (setup or hold) and the output table
set signoff_dir $::env(PATHS_SIGNOFF)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set output $::env(PATHS_OUTPUT)
set count 3
puts "worst paths: $mode $corner $check from $signoff_dir"

# Read the layout and parasitics that sign-off timed
set spef $signoff_dir/parasitics/$corner.spef
set odb $signoff_dir/layout/final.odb
foreach path [list $spef $odb] {
    if {![file exists $path]} {
        puts "WORST PATHS FAIL: $path not found"
        exit 1
    }
}

# Take the libraries that sign-off read for this mode and corner from its timing script
set session $signoff_dir/timing/$mode/$corner/sta.tcl
if {![file exists $session]} {
    puts "WORST PATHS FAIL: $session not found"
    exit 1
}
set channel [open $session]
set libraries {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> words]} {
        set libraries [lmap word $words {string trim $word \"}]
    }
}
close $channel
if {[llength $libraries] < 2} {
    puts "WORST PATHS FAIL: no library list in $session"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb
read_spef $spef

# Read the mode's constraints as sign-off does
set ::clock_tree_built 1
set sdc [dict get {func constraints/beamformer_func.sdc shift constraints/beamformer_shift.sdc} $mode]
read_sdc $sdc

# Sort the sequential cells into registers and SRAMs
set macros {}
foreach instance [get_cells *] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        lappend macros $instance
    }
}
set registers [lmap cell [all_registers -cells] {if {$cell in $macros} continue; set cell}]
puts "[llength $registers] registers, [llength $macros] SRAMs"
if {![llength $macros] || ![llength $registers]} {
    puts "WORST PATHS FAIL: no SRAMs or no registers found"
    exit 1
}

# Group the paths by their ends
set core_registers [all_registers -clock clk -cells]
set register_side [lmap cell [all_registers -clock reg_clk -cells] {if {$cell in $macros} continue; set cell}]
set core_flops [lmap cell $core_registers {if {$cell in $macros} continue; set cell}]
set groups [list \
    "clk register to register" [list -from $core_flops -to $core_flops] \
    "SRAM read to register" [list -from $macros -to $core_flops] \
    "register to SRAM" [list -from $core_flops -to $macros] \
    "reg_clk register to register" [list -from $register_side -to $register_side] \
    "snap inputs" [list -from [get_ports {snap_valid snap_channel snap_data[*]}]] \
    "snap_ready output" [list -to [get_ports snap_ready]] \
    "beam_ready input" [list -from [get_ports beam_ready]] \
    "beam outputs" [list -to [get_ports {beam_valid beam_i[*] beam_q[*] beam_soft[*] beam_tag[*] beam_doppler[*]
        beam_stamp[*] beam_channel beam_first beam_last beam_error}]] \
    "register inputs" [list -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]] \
    "register outputs" [list -to [get_ports {reg_ack reg_rdata[*]}]] \
    "scan inputs" [list -from [get_ports {scan_in[*]}]] \
    "scan outputs" [list -to [get_ports {scan_out[*]}]] \
    "resets" [list -from [get_ports {rst_n reg_rst_n}]] \
    "clk to reg_clk" [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
    "reg_clk to clk" [list -from [get_clocks reg_clk] -to [get_clocks clk]]]

# Take a path's points out of the search, whose paths a later arrival query may free
proc path_record {path} {
    set points [lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
    list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points
}

# Describe a path by its ends, slack, data delay from the launching clock pin, and largest stage
proc master_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        return port
    }
    get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}

proc describe {record side} {
    lassign $record endpoint slack points
    lassign [lindex $points 0] start previous
    set first $previous
    set largest 0.0
    set largest_pin ""
    set start_pin [get_pins -quiet $start]
    if {[llength $start_pin]} {
        set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter is_register_clock]
        if {[llength $clock_pins] == 1} {
            # A latch launches on the edge that opens it, which is the falling one for the lockup latches
            set edge [expr {[string match sg13g2_dll* [master_of $start]] ? "fall" : "rise"}]
            set first [get_property $clock_pins arrival_${side}_$edge]
            set largest [expr {$previous - $first}]
            set largest_pin "$start ([master_of $start])"
        }
    }
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        if {$arrival - $previous > $largest} {
            set largest [expr {$arrival - $previous}]
            set largest_pin "$pin ([master_of $pin])"
        }
        set previous $arrival
    }
    list $start $endpoint [format %.3f $slack] [format %.3f [expr {$previous - $first}]] \
        [format %.3f $largest] $largest_pin
}

# Report each group's worst endpoints
set delay [dict get {setup max hold min} $check]
set channel [open $output w]
set reported 0
foreach {group arguments} $groups {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack]
    set records {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend records [path_record $path]
        }
    }
    set rows [lmap record $records {describe $record $delay}]
    if {![llength $rows]} {
        puts $channel [join [list $mode $corner $check $group - - - - - "no timed path"] \t]
        continue
    }
    foreach row [lrange [lsort -real -index 2 $rows] 0 [expr {$count - 1}]] {
        puts $channel [join [concat [list $mode $corner $check $group] $row] \t]
        incr reported
    }
}
close $channel
puts "$reported paths written to $output"
if {!$reported} {
    puts "WORST PATHS FAIL: no path found"
    exit 1
}
