# REPORTS
# Setup at the slow corner and hold at the fast one, under the stage's name.
set results $::env(RESULTS)
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/${report_stage}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $results/${report_stage}_hold.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 >> $results/${report_stage}_hold.rpt
report_tns -max -digits 1 > $results/${report_stage}_summary.rpt
report_worst_slack -max -digits 1 >> $results/${report_stage}_summary.rpt
report_tns -min -digits 1 >> $results/${report_stage}_summary.rpt
report_worst_slack -min -digits 1 >> $results/${report_stage}_summary.rpt
report_design_area >> $results/${report_stage}_summary.rpt
report_clock_skew -setup -corner ss -digits 1 > $results/${report_stage}_clock.rpt
report_clock_skew -hold -corner ff -digits 1 >> $results/${report_stage}_clock.rpt
report_clock_latency -corner ss -digits 1 >> $results/${report_stage}_clock.rpt
report_clock_latency -corner ff -digits 1 >> $results/${report_stage}_clock.rpt
report_cell_usage > $results/${report_stage}_cells.rpt
