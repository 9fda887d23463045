# Macros, halos and channel blockages as planned

source flow/hooks/checks.tcl
source $::env(OBJECTS_DIR)/floorplan/macros.tcl
flow_check_macros macro_place
