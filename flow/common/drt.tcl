source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global routes are made again on the saved placement, so that the
# router has its guides in this session.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $results/antenna.rpt]} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $results/route_drc.rpt -verbose 1
    check_antennas -report_file $results/antenna.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/routed.odb
