# Timing, hold buffers and SRAM paths after global route and its repair

source flow/hooks/checks.tcl
source flow/hooks/clock_procs.tcl
check_scan_enable_loads 5_1_grt
report_stage_timing 5_1_grt
