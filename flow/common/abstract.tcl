source $::env(FLOW_DIR)/common/setup.tcl

# ABSTRACT
# Every layer that the block uses is blocked over its whole die. With its
# wires kept as shapes, the wires that touch a pin became obstructions
# beside the pin, and the top's router broke spacing there.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(VIEW_CELL).lef
