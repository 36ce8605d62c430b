source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/ucid8b/buffer_trees.tcl
set results $::env(RESULTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $place_density -random_seed 1 \
    -keep_resize_below_overflow $place_keep_resize

# SCAN CHAINS
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_connect

# BUFFER TREES
foreach net [high_fanout_nets $tree_min_loads] {
    plan_buffer_tree $net $tree_cell $tree_fanout
}
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/place_hold.rpt
report_tns -digits 1 > $results/place_summary.rpt
report_wns -digits 1 >> $results/place_summary.rpt
report_worst_slack -max -digits 1 >> $results/place_summary.rpt
report_worst_slack -min -digits 1 >> $results/place_summary.rpt
report_design_area >> $results/place_summary.rpt
report_cell_usage > $results/place_cells.rpt

# OUTPUT
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v

# CHECKS
source $::env(FLOW_DIR)/common/checks.tcl

# EQUIVALENCE COPY
# The scan outputs leave the copy, because the RTL ties them low.
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $results/placed_noscan.v
