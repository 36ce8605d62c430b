# FLOORPLAN
set core_utilization 0.50        ;# cells, SRAMs and the partition's footprint over core
set core_aspect [expr {1 / 1.6}] ;# height over width
set core_margin 1.08
set macro_halo 2.0               ;# keep-out round every macro
set pin_channel 24.0             ;# between the facing SRAMs of a pair
set partition_cell ucid_psf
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
# Each pitch holds one VDD and one VSS stripe. The M9 straps keep their
# centres, which the sign-off sources name.
set rail_width 0.018
set column_width 0.416           ;# M7, stacked down to the rails
set column_pitch 10.8
set column_offset 3.192
set mesh_width 1.6               ;# M8, across every column and strap
set mesh_pitch 10.8
set mesh_offset 2.0
set strap_width 1.6              ;# M9, under the bumps
set strap_pitch 10.8
set strap_offset 2.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set sram_strap_width 0.12        ;# M5 over the SRAMs' M4 pins
set sram_strap_pitch 2.16
set sram_m6_width 0.288          ;# M6 over the SRAMs, up to the M7 columns
set sram_m6_pitch 5.4

# PLACEMENT
set place_density 0.60

# SCAN
# Chains 12 to 15 run through the partition, which the RTL already wires.
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11} apb_clk {16}}

# CLOCK TREE
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set sram_master fakeram7_64x256
set sram_clock_advance 45        ;# ps at FF ahead of the SRAM's registers
set sram_tap_reach 300           ;# um from a tree net's driver to the SRAM clock pin
set sram_far_tap 60              ;# um beyond which the clock cell is also tried at the net
set sram_clock_cell BUFx16f_ASAP7_75t_L
set sram_gate_cell ICGx5_ASAP7_75t_L

# REPAIR
set setup_margin 10
set hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# ROUTING
set route_adjustments {M2-M5 0.20 M6-M7 0.05}  ;# upper layers have no pins to reach
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
set eco_setup_margin 5
set eco_hold_margin 3
set reset_first_stages {u_apb.u_apb_rst.stage1$_DFF_P_/D u_core_rst.stage1$_DFF_P_/D}
set reset_delay_cell HB4xp67_ASAP7_75t_R
