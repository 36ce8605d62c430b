source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# ASAP7 has one set of extraction rules, read by both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef

set report_stage final
source $::env(FLOW_DIR)/common/reports.tcl
check_antennas -report_file $results/final_antenna.rpt
drt::check_drc -output_file $results/final_drc.rpt

# OUTPUT
write_def $results/final.def
write_verilog $results/final.v

# LEVEL REPORTS
set level_reports $::env(SCRIPTS)/final_reports.tcl
if {[file exists $level_reports]} {
    source $level_reports
}
