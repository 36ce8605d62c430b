source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
build_clock_tree $clock_root_cell $clock_cells $clock_max_skew 0
source $::env(FLOW_DIR)/common/post_cts.tcl

set report_stage cts
source $::env(FLOW_DIR)/common/reports.tcl
write_db $::env(RESULTS)/cts.odb
