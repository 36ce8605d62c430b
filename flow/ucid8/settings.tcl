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

# PIN PLAN
# Specification, section "Pin plan": each interface in one range of its
# edge, bits in index order from the range's start, its handshake beside its
# data, between the corner SRAMs' halos on the west and east edges and in
# the gap between path5 and path6 on the south. Starts are in um from the
# edge's south or west end, one pin each 0.192 um (four M4 or M5 tracks).
# The clock enters at the middle of the south edge, so that the tree
# reaches the four corners' SRAMs equally early.
set pin_pitch 0.192
set pin_plan {
    left   66.50  M4 {s_desc_tdata[0:63] s_desc_tvalid s_desc_tready}
    left   81.00  M4 {s_llr_tdata[0:127] s_llr_tuser[0:7] s_llr_tvalid s_llr_tlast s_llr_tready}
    right  51.00  M4 {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[0:11]
                      apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr}
    right  69.00  M4 {m_res_tdata[0:63] m_res_tvalid m_res_tlast m_res_tready}
    bottom 152.46 M5 {scan_in[0:16] scan_out[0:16] scan_en}
    bottom centre M5 {core_clk}
    bottom 161.29 M5 {core_rst_n}
    bottom 161.68 M5 {test_mode}
}

# CLOCK GATES
# The RTL's gates are the slowest branches, to which the tree pads the rest,
# so they take a stronger LVT cell before the tree is built.
set design_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_cell ICGx3_ASAP7_75t_L
