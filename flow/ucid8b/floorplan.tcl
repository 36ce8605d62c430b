source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# CORE
# Release 1.2's outline, whose rows and sites release 1.1 derived from its
# own synthesis.
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site asap7sc7p5t
source $::env(FLOW_DIR)/common/tracks.tcl
align_cell_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/ucid/macros.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/taps.tcl
source $::env(FLOW_DIR)/ucid/pdn.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS)/floorplan.odb
