source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ucid/settings.tcl
source $::env(FLOW_DIR)/common/place.tcl
