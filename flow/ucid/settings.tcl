# FLOORPLAN
set core_utilization 0.50        ;# cells, SRAMs and the partition's footprint over core
set core_aspect [expr {1 / 1.6}] ;# height over width
set core_margin 1.08
set macro_halo 2.0               ;# keep-out round every macro
set pin_channel 24.0             ;# between the facing SRAMs of a pair
set pair_gap 20.0                ;# between the two pairs of a row

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5

# PINS
set side_ports {
    s_desc_* left
    s_llr_* left
    m_res_* right
    apb_* right
    core_clk bottom
    core_rst_n bottom
    scan_* bottom
    test_mode bottom
}

# POWER GRID
set rail_width 0.018
set strap_width 0.8              ;# M9, one VDD and one VSS strap a pitch
set strap_pitch 10.8
set sram_strap_width 0.12        ;# M5 over the SRAMs' M4 pins
set sram_strap_pitch 2.16
set sram_m6_width 0.288          ;# M6 over the SRAMs, up to M9
set sram_m6_pitch 5.4

# PLACEMENT
set place_density 0.60

# SCAN
# Chains 12 to 15 run through the partition, which the RTL already wires.
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11} apb_clk {16}}
