# SRAM CLOCK ADVANCE
source $::env(FLOW_DIR)/ucid/sram_clock.tcl
report_sram_clocks $results/final_sram_clock.rpt
