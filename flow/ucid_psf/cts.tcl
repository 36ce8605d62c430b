source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew \
    -apply_ndr none
source $::env(FLOW_DIR)/common/post_cts.tcl

set report_stage cts
source $::env(FLOW_DIR)/common/reports.tcl
write_db $::env(RESULTS)/cts.odb
