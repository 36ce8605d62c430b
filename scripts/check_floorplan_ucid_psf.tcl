# TARGETS OF THE PARTITION
set max_placed_utilization 0.80
set die_aspect 2.0
set aspect_tolerance 0.05         ;# rows and the pin margin round it
set max_signal_layer 5           ;# the top routes over it on M6 and M7
set supply_top_layer M8
set scan_ports {0 1 2 3}
set block_chain_length 0
set macro_halo 0.0
set unit_slices {unit_slice 128 unit_result 64 unit_window 128 unit_beta 8 unit_beta5 32}

# The first half of the units north and the rest south, west to east; the
# channel slice west; controller, prune, clock, reset and test east.
proc expected_edge {name} {
    global unit_slices
    if {[regexp {^([^\[]+)\[(\d+)\]$} $name -> base index] && [dict exists $unit_slices $base]} {
        set width 0
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match "$base\\\[*" [$term getName]]} {
                incr width
            }
        }
        set half [expr {$width / [dict get $unit_slices $base] / 2}]
        set unit [expr {$index / [dict get $unit_slices $base]}]
        return [list [expr {$unit < $half ? "top" : "bottom"}] [expr {$unit % $half}] $half]
    }
    if {[string match "channel_*" $name]} {
        return left
    }
    return right
}

proc check_macros {macros} {
    return [list [expr {![llength $macros]}] "no macro inside the partition"]
}
