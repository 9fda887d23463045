# SRAM clock pins, port budgets from the built tree, then timing repair

source flow/hooks/clock_procs.tcl
source flow/scan_procs.tcl

set ::clock_tree_built 1
source $::env(BREZICE_SDC)
estimate_parasitics -placement

# Leaves split and moved to their sinks, before the SRAM taps are chosen.
# In final-r2 at TT on extracted wires, the 893 leaves whose sinks spanned up
# to 70 um read at most 36 ps at their sinks; the two that spanned 140 and
# 146 um read 85 and 55 ps against the 60 ps limit. 60 um keeps every leaf
# in the range that was measured safe.
split_clock_leaves 60 $::env(REPORTS_DIR)/4_cts_leaf_spans.rpt
pull_clock_leaves 25 $::env(REPORTS_DIR)/4_cts_clock_leaves.rpt
detailed_placement
check_clock_leaf_spans 60 $::env(REPORTS_DIR)/4_cts_leaf_spans.rpt
estimate_parasitics -placement

# SRAM clocks
hang_srams_on_register_tree $::sram_clock_pins 50 BUFx4_ASAP7_75t_L 25 4
report_sram_clock_offsets $::env(REPORTS_DIR)/4_cts_sram_clock.rpt

# Scan chains in order of clock arrival
source flow/scan_reorder.tcl
estimate_parasitics -placement

# Repair at both corners, hold with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 4_cts
