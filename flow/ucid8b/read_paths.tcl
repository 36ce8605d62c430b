# SRAM READ PATHS
# Hold on the paths that start at an SRAM is repaired on extracted wires
# after routing. Before that, from the tree on, every repair runs with
# their hold checks cut (setup repair pads hold too), and the cut comes off
# before the stage's reports and database.
proc hide_read_paths {} {
    set_false_path -hold -from [get_cells -filter "ref_name == $::sram_master" *]
}

proc show_read_paths {} {
    unset_path_exceptions -hold -from [get_cells -filter "ref_name == $::sram_master" *]
}

proc repair_hold {margin buffer_percent} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    set_dont_use $::hold_cells
}

# Every end that misses the hold margin before repair, read paths aside,
# with the worst path in full and the worst through a scan input.
proc report_hold_before {file_name margin} {
    report_checks -path_delay min -scene ff -slack_max $margin -group_path_count 10000 -format end > $file_name
    report_checks -path_delay min -scene ff -format full_clock_expanded >> $file_name
    report_checks -path_delay min -scene ff -format full_clock_expanded \
        -to [get_pins -hierarchical */SI] >> $file_name
}
