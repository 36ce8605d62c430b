create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay -clock core_clk -max 1000 [get_ports unit_result*]

# Results from the path units arrive a cycle late.
set_multicycle_path 2 -setup -from [get_ports unit_result*]
