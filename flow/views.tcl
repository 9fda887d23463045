# Physical hand-off views of the routed block: the abstract LEF, and a
# netlist with supply pins and physical cells (taps, fill, decap) for the
# chip's LVS. The Liberty models come from flow/port_timing.tcl and
# flow/liberty_model.py.
#
# Environment: VIEW_ODB, VIEW_OUT (folder).

foreach name {VIEW_ODB VIEW_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views: $name is not set"
  }
}

read_db $::env(VIEW_ODB)
file mkdir $::env(VIEW_OUT)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/brezice_gdr.lef
puts "views: $::env(VIEW_OUT)/brezice_gdr.lef"

write_verilog -include_pwr_gnd $::env(VIEW_OUT)/brezice_gdr_lvs.v
puts "views: $::env(VIEW_OUT)/brezice_gdr_lvs.v"
