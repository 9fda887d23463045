# Timing on the extracted parasitics, read at each corner

# The final report reads the SPEF without a corner, which leaves the fast
# corner on estimated wires, so it is read again for each corner.
source flow/hooks/clock_procs.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final
