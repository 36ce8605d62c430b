# FLOORPLAN
set core_utilization 0.63        ;# cells over core at the start, port buffers aside
set core_aspect 0.5              ;# height over width
set core_margin 1.08             ;# core to die edge, four rows

# LAYERS
set signal_layers M2-M5          ;# M6 and M7 stay free for the top above
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical {M3 M5}      ;# two layers for the 360 pins of each unit

# PINS
# Packed per-unit ports and the width of one unit's slice.
set unit_ports {
    unit_slice 128
    unit_result 64
    unit_window 128
    unit_beta 8
    unit_beta5 32
}
# Ports that go to one edge whole: the channel slice west, the controller,
# prune, clock, reset and test east.
set side_ports {
    channel_* left
    * right
}

# POWER GRID
set rail_width 0.018
set strap_pitch 10.8             ;# M8, one VDD and one VSS strap a pitch
set column_pitch 5.4             ;# M7, twice as dense, so the rails run half as far
set column_width 0.416           ;# M7, stacked down to the rails
set pin_width 0.8                ;# M8, the partition's supply pins

# SCAN
set scan_chains {core_clk {0 1 2 3}}
set place_density 0.70            ;# global placement target

# CLOCK TREE
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25

# REPAIR
set setup_margin 10
set hold_margin 5                ;# flat timing reads the partition's hold a few ps worse
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# ROUTING
set route_adjustments {M2-M5 0.20}
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
