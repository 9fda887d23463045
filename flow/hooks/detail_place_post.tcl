# Legal placement, connected rails and constrained timing after detailed placement

source flow/hooks/checks.tcl
flow_check_placement detail_place
flow_check_constraints detail_place
check_scan_enable_loads detail_place
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $report
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_placed_endpoints.rpt
report_checks -scenes fast -path_delay min -group_path_count 30 -format end > $::env(REPORTS_DIR)/3_placed_hold.rpt
report_tns -max >> $report
report_design_area >> $report
puts "placed: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
