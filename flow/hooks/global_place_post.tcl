# Scan chains by location, then the timing checks again

source flow/hooks/checks.tcl
source flow/scan_stitch.tcl
flow_check_constraints global_place
