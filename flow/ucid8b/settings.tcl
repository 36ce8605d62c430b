source $::env(FLOW_DIR)/ucid8/settings.tcl

# FLOORPLAN
# Release 1.2's outline: 320.3 by 201.4 um with the core margin.
set core_rows 738
set core_sites 5891

# PLACEMENT
# Global placement keeps none of the buffers that its timing passes add.
# They were sized for the spread placements of its middle iterations:
# release 1.2 kept 5,244 of them, while the repair on the final placement
# found 44 slew and 5 load violations.
set place_keep_resize 0

# BUFFER TREES
# Signal nets with this many loads get a planned tree at placement, each
# buffer driving at most tree_fanout loads of one cluster.
set tree_min_loads 500
set tree_fanout 32
set tree_cell BUFx4_ASAP7_75t_R

# INSERTION DELAY
# Release 1.2's mean core_clk arrival at its 259 port registers, nominal,
# was 409.2 ps at SS and 253.8 ps at FF on its final layout, and 435.2 and
# 266.4 ps on the placement estimate of its own tree stage (the same
# measure on release 1.1's cts.odb). The chains below the root buffer
# aim at the estimate, so that the routed layout lands on the final
# figures. Its cells are those whose delay at SS against FF comes nearest
# the 1.52 that the chain needs over the tree alone.
set port_arrival_aim_ss 435.2
set port_arrival_aim_ff 266.4
set insertion_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# SRAM CLOCK TAPS
# Each SRAM's clock cell taps a net of its own registers' subtree below the
# root. buf0 lies at the die's left edge, about 230 um from the tree's
# branches, and a single cell there took 105 ps or more from any tap on the
# placement estimate: up to two repeaters carry its clock.
set sram_tap_repeaters 2

# SCAN ORDER
# After the tree, each chain is walked in bands of clock arrival at FF from
# the latest down, so that a join meets a flop clocked no later than its
# own band.
set scan_band 5.0

# HOLD
# Estimated wires read the SRAM read paths about 17 ps worse than the
# routed layout (release 1.2's global route, against its final slack), so
# those paths are repaired only in the routed stage, on extracted wires,
# with the common margin (eco_hold_margin). The trim after it keeps that
# margin. A hold cell that feeds more ends than this is left in place, as
# its budget would be shared too widely to judge one cell at a time.
set trim_max_ends 16
