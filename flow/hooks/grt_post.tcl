# Timing, hold buffers and SRAM paths after global route and its repair

source flow/hooks/clock_procs.tcl
report_stage_timing 5_1_grt
