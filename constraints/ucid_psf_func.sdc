# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en test_mode}]]
set data_outputs [all_outputs]

# The partition views are written without drivers, because the timing model
# would count the driver into every arc.
if {![info exists ::env(UCID_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $data_outputs

# PORT BUDGETS
# The processors of the path units lie between the window outputs and the
# result inputs in one cycle, so the results are registered close to the
# pins and leave most of the period outside.
set result_inputs [get_ports unit_result*]
set control_inputs [delete_from_list $data_inputs $result_inputs]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 $result_inputs
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 700 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
