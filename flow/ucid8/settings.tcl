source $::env(FLOW_DIR)/ucid/settings.tcl

# FLOORPLAN
set partition_cell ucid8_psf
set partition_strap_inset 1.09   ;# west edge to the first strap's centre

# POWER GRID
# The two nets' M9 straps stand 3.6 um apart in each 10.8 um pitch, so that
# a pair fits within 5 um of each partition edge.
set strap_spacing 2.0

# CLOCK TREE
# The tree aims at 50 ps of SRAM clock advance at FF, since about 8 ps were
# lost between the tree and the final layout of release 1.0, and the ECO
# repairs any SRAM below 40 ps.
set sram_clock_advance 50
set sram_min_advance 40
set sram_tap_reach 420           ;# the corner SRAMs lie over 300 um from the clock pin

# PINS
# The clock enters at the middle of the south edge, so that the tree
# reaches the four corners' SRAMs equally early.
set centre_ports {core_clk}

# CLOCK GATES
# The RTL's gates are the slowest branches, to which the tree pads the rest,
# so they take a stronger LVT cell before the tree is built.
set design_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_cell ICGx3_ASAP7_75t_L
