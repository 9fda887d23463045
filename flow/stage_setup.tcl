# Wire parasitics and derates, applied after each stage reads its SDC

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid checks and
# drop reports, so they get the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tree is routed on M4 and M5. The platform's clock estimate of 51 ohm/um
# doubles the insertion delay, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5

# Every stage reads an SDC that write_sdc wrote, and write_sdc leaves out
# set_timing_derate, so the derates of the constraints are applied again here.
source constraints/derates.sdc
