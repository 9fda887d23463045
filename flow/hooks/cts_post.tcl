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
# Far sinks of branch nets first get a leaf of their own, which the split
# and the move below then treat like any other leaf.
split_branch_sinks 30 $::env(REPORTS_DIR)/4_cts_branch_sinks.rpt
split_clock_leaves 60 $::env(REPORTS_DIR)/4_cts_leaf_spans.rpt
pull_clock_leaves 25 $::env(REPORTS_DIR)/4_cts_clock_leaves.rpt
detailed_placement
check_clock_leaf_spans 60 $::env(REPORTS_DIR)/4_cts_leaf_spans.rpt
check_branch_sinks 30 $::env(REPORTS_DIR)/4_cts_branch_sinks.rpt
estimate_parasitics -placement

# Late gate groups fed from earlier in the tree. Port registers must arrive
# within 5% of the period (55.6 ps) of the mean; groups over 20 ps late are
# moved, which leaves room for the later stages and for the difference
# between the flow's placement parasitics and sign-off's extraction. The
# tree builder's delay buffers can stand far from the gates they feed, and
# one copy drives a single gate pin, so distant buffers are used: 68 um in
# cts-r12, where no buffer within 40 um was left to copy for the latest
# group, and 84 um in final-r6, where gate _76366_ had nothing within 80 um,
# its group stayed 57 ps late in the flow's figures and sign-off read one of
# its port registers 70.2 ps after the mean. Buffers up to 120 um away, four
# copies a net a round, for eight rounds.
balance_clock_gates 20 120 4 8 $::env(REPORTS_DIR)/4_cts_gate_balance.rpt

# Late leaves inside balanced gate groups, fed the same way. In compact-r2 the
# only port registers over 55.6 ps at sign-off (+76.0 ps at SS) hung on the
# two leaves that the placement estimate read latest, at +50.1 and +51.8 ps,
# both over 100 um from their driver on one branch net; every leaf at or
# below +45.4 ps there read at most +41.0 ps at sign-off, and in the base
# (final-r10) the latest leaf reads +41.7 ps at the end of the stage and
# sign-off's port skew was 45.9 ps. Leaves over 46 ps late are moved. A copy
# drives a single buffer input, so its reach is 150 um: the nearest buffer
# ahead of compact-r2's latest leaf stood 142.7 um from it.
balance_clock_gates 46 150 4 4 $::env(REPORTS_DIR)/4_cts_leaf_balance.rpt leaves
detailed_placement
estimate_parasitics -placement
report_gate_groups "after legalisation" 20 $::env(REPORTS_DIR)/4_cts_gate_balance.rpt
report_gate_groups "after legalisation" 46 $::env(REPORTS_DIR)/4_cts_leaf_balance.rpt leaves

# SRAM clocks
hang_srams_on_register_tree $::sram_clock_pins 50 BUFx4_ASAP7_75t_L 25 4
report_sram_clock_offsets $::env(REPORTS_DIR)/4_cts_sram_clock.rpt
report_gate_groups "after the SRAM taps" 20 $::env(REPORTS_DIR)/4_cts_gate_balance.rpt

# Scan chains in order of clock arrival
source flow/scan_reorder.tcl
estimate_parasitics -placement

# Repair at both corners, hold with the flow's margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_gate_groups "after repair" 20 $::env(REPORTS_DIR)/4_cts_gate_balance.rpt
report_gate_groups "after repair" 46 $::env(REPORTS_DIR)/4_cts_leaf_balance.rpt leaves

report_stage_timing 4_cts
