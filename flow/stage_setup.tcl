# Wire parasitics and derates, applied after each stage reads its SDC

source $::env(PLATFORM_DIR)/setRC.tcl

# Every stage reads an SDC that write_sdc wrote, and write_sdc leaves out
# set_timing_derate, so the derates of the constraints are applied again here.
source constraints/derates.sdc
