# Scan flops after the floorplan

source flow/hooks/checks.tcl
source flow/scan_swap.tcl
flow_check_constraints floorplan
