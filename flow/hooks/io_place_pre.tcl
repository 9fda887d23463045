# Pin sides as planned

source $::env(OBJECTS_DIR)/floorplan/pins.tcl
