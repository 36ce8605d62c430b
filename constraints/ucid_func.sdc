# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT ENVIRONMENT
if {![info exists ::env(UCID_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# STREAMS
set core_inputs [get_ports {s_desc_tdata* s_desc_tvalid s_llr_tdata* s_llr_tuser* s_llr_tvalid s_llr_tlast m_res_tready scan_in[*]}]
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[16]}]]
set core_outputs [get_ports {s_desc_tready s_llr_tready m_res_tdata* m_res_tvalid m_res_tlast scan_out[*]}]
set core_outputs [delete_from_list $core_outputs [get_ports {scan_out[16]}]]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 560 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# Each reset is asynchronous, so it has no input delay, its paths are bounded
# instead of budgeted, and it has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold check on an asynchronous reset, which the synchronizer samples.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
# Register writes, status and counters cross through two-flop synchronizers
# with held data, so every path between the clocks is bounded, not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound for status and counters on their way back to the APB side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
