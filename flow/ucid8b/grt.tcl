source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/ucid8b/read_paths.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
# The SRAM read paths keep their hold checks cut until the routed stage.
estimate_parasitics -global_routing
global_route -start_incremental
hide_read_paths
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
report_hold_before $results/grt_hold_before.rpt $hold_margin
repair_hold $hold_margin 10
show_read_paths
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

estimate_parasitics -global_routing
set report_stage grt
source $::env(FLOW_DIR)/common/reports.tcl
write_db $results/grt.odb
