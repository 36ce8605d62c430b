# CONSTRAINTS ON THE TREE
# Port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Every input may change at the clock edge, so each needs about 30 ps of
# hold delay at FF. The platform bars the delay cells with its other thin
# cells, and hold repair alone gets them back.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
