# Legal placement and constrained timing after detailed placement

source flow/hooks/checks.tcl
flow_check_placement detail_place
flow_check_constraints detail_place

file mkdir $::env(REPORTS_DIR)
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -corner slow -max >> $report
report_tns -max >> $report
report_design_area >> $report
