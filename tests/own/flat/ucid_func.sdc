create_clock -name core_clk -period 20 [get_ports core_clk]
set_input_delay -clock core_clk 5 [get_ports s_llr_tvalid]
set_output_delay -clock core_clk 5 [get_ports m_res_tvalid]
