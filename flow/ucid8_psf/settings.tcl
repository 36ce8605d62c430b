source $::env(FLOW_DIR)/ucid_psf/settings.tcl

# FLOORPLAN
# Each unit's window mux reads every unit's slice, so the crossbar's wires
# cross the die's middle both ways. On M2 to M5 they overflowed global
# routing at any outline up to 52%, and the top routes nothing over the
# partition, so its M6 and M7 serve the partition too. The die width is
# 10.8 k + 5.78 um, which puts a VDD and a VSS strap of the top within 5 um
# of both the west and the east edge.
set core_utilization 0.58
set die_width_lattice {10.8 5.778}

# LAYERS
set signal_layers M2-M7

# PLACEMENT
set place_density 0.64

# ROUTING
set route_adjustments {M2-M5 0.20 M6-M7 0.10}
