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
# was 409.2 ps at SS and 253.8 ps at FF in its clock figures (ports
# undriven). Measured as the tree stage measures it, with the constraints'
# driving cells, on release 1.2's routed top (its eco.odb, extracted), it
# is 422.1 and 259.4 ps. A first run aimed at release 1.1's tree-stage
# estimate (435.2 and 266.4 ps) and took release 1.1's estimate-to-final
# offset for granted; on revision B's routed layout the placement estimate
# equals extraction (494.7 against 495.0 ps at SS), so the chains aim at
# the routed figures themselves. The chains are matched once before the
# SRAM clock cells hang on them and once after, since those cells' loads
# slowed the last stages (runs record, revision B). The clock figures,
# which the aim is judged by, leave the ports undriven, while the tree
# stage times core_clk from the constraints' driving cell: on revision B's
# routed layout that cell adds 24.9 ps at SS and 9.8 ps at FF to the mean
# (429.6 and 257.8 ps against 404.7 and 248.0 in the clock figures of the
# same layout), against 12.9 and 5.6 on release 1.2's, whose root buffer
# lies nearer the clock pin. The aim is release 1.2's clock figures plus
# revision B's offset.
set port_arrival_aim_ss 434.1
set port_arrival_aim_ff 263.6
# The chains' cells: SLVT and LVT buffers, whose delays at SS against FF
# lie nearest the ratio that the chains need over the tree alone, in
# enough sizes that a stage can be trimmed by a few ps.
set insertion_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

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
# The guard keeps room for the joined wires; an end still under the margin
# after the trim gets one delay cell, for at most two rounds.
set trim_guard 2
set trim_mend_rounds 2
set trim_mend_cell HB1xp67_ASAP7_75t_R

# THRESHOLD VOLTAGE RECOVERY
# After the trim, logic cells go to a higher threshold where the setup
# slack through them at SS stays at least the floor, and the floor and the
# margin in the fan-in of the partition's pins (flow/ucid8b/recover.tcl).
# The floor lies just under the routed top's worst setup slack before the
# recovery (41.7 ps in the flow's own timing of the build of commit
# e26f6cd), so no path ends below the worst that the top already had.
# The slew limit keeps 40 ps under the library's 320 ps. Port buffers,
# hold cells and reset delay cells keep their threshold: they shape the
# ports' Liberty arcs and the hold that the trim judged.
set recover_setup_floor 40
# The partition's Liberty view read its input pins up to 80.9 ps better
# than flat timing on the build of commit e26f6cd: the pins' fan-in keeps
# this much more.
set recover_edge_margin 85
set recover_slew_limit 280
set recover_skip {input* output* hold* reset_delay*}

# SRAM CLOCK ADVANCE ON THE ROUTED LAYOUT
# The routed stage slows each SRAM's clock driver down to this advance at
# FF, 5 ps above the limit of 40, with the buffers tried from the
# strongest down (flow/ucid8b/eco.tcl).
set sram_routed_advance 45
set sram_slow_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
