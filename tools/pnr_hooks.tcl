# ROUTER'S OWN COMMANDS
# The flow scripts call these procedures for the steps that the place and
# route tool does with commands or options of its own.

proc align_cell_tracks {} {
    align_tracks
}

# The skew bound is the tree's whole skew, and with keep_gates each of the
# design's gates drives its whole branch.
proc build_clock_tree {root_cell cells max_skew keep_gates} {
    set options [list -root_buf $root_cell -buf_list $cells -max_skew $max_skew -apply_ndr none]
    if {$keep_gates} {
        lappend options -no_gate_clones
    }
    clock_tree_synthesis {*}$options
}

# Setup and hold mended on extracted wires, each round routing its own
# changes again.
proc repair_extracted_timing {rounds setup_margin hold_margin} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin
}

# Slew, load and setup mended on extracted wires, without hold repair.
proc repair_extracted_limits {rounds setup_margin} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold
}

proc corner_arrival_text {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    return $text
}
