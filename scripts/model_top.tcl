# Top level around the block's timing model

# Write a top level that holds the model's cell and nothing else, and return its data pins
proc write_model_top {liberty top} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel

    # Gather the ports and bus widths from the cell's pins
    set widths {}
    set directions {}
    set data_pins {}
    foreach {match pin direction clock} [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;(\s*clock\s*:\s*true)?} $text] {
        if {$clock eq ""} {
            lappend data_pins $pin
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base index]} {
            set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1}]
            dict set widths $base $width
        } else {
            set base $pin
            dict set widths $base 0
        }
        dict set directions $base $direction
    }
    if {![dict size $widths]} {
        return {}
    }

    # Connect every port straight to the block
    set channel [open $top w]
    puts $channel "module beamformer_top ([join [dict keys $widths] {, }]);"
    dict for {port width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $port] $range$port;"
    }
    set connections [lmap port [dict keys $widths] {string cat ".$port" "($port)"}]
    puts $channel "  beamformer u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    return $data_pins
}
