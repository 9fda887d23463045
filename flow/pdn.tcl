# Power grid of brezice_gdr: M1/M2 rails, M5/M6 and M7 straps, M8/M9 mesh, SRAM grids on M5

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro groups, found by master and name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set bank_bottom {}
set maps_left {}
set maps_right {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if { $master eq "fakeram_256x64" && [string match *u_window_buffer.gen_bank* $name] } {
    set y [expr { [$box yMin] / double($dbu) }]
    if { $bank_bottom eq "" || $y < $bank_bottom } {
      set bank_bottom $y
    }
  }
  if { $master eq "fakeram_256x128" } {
    set x [expr { [$box xMax] / double($dbu) }]
    if { $maps_right eq "" || $x > $maps_right } {
      set maps_right $x
    }
    set x [expr { [$box xMin] / double($dbu) }]
    if { $maps_left eq "" || $x < $maps_left } {
      set maps_left $x
    }
  }
}
if { $bank_bottom eq "" || $maps_right eq "" } {
  error "pdn: window banks or flag maps not found"
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.2

# Top mesh. The straps along each macro group are twice as wide: M8 runs
# along the bank row and M9 along the flag maps, the two densest parts of
# the die, which sit on core edges far from the middle of the mesh. The M8
# straps from the bank row's (or bank block's) lower edge up are wide.
set mesh_pitch 10.8
set narrow 1.0
set wide 2.0
set below_row [expr { int(($bank_bottom - $core_bottom) / $mesh_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $narrow -spacing 1.0 -pitch $mesh_pitch \
  -offset 2.0 -number_of_straps $below_row
add_pdn_stripe -grid core -layer M8 -width $wide -spacing 1.0 -pitch $mesh_pitch \
  -offset [expr { $below_row * $mesh_pitch + 2.0 }]
if { $maps_left - $core_left < 1.0 } {
  # maps on the west edge (the base)
  set over_maps [expr { int(ceil(($maps_right - $core_left) / $mesh_pitch)) }]
  add_pdn_stripe -grid core -layer M9 -width $wide -spacing 1.0 -pitch $mesh_pitch \
    -offset 2.0 -number_of_straps $over_maps
  add_pdn_stripe -grid core -layer M9 -width $narrow -spacing 1.0 -pitch $mesh_pitch \
    -offset [expr { $over_maps * $mesh_pitch + 2.0 }]
} else {
  # maps on the east edge (compact, banks north-west)
  set before_maps [expr { int(floor(($maps_left - $core_left) / $mesh_pitch)) }]
  add_pdn_stripe -grid core -layer M9 -width $narrow -spacing 1.0 -pitch $mesh_pitch \
    -offset 2.0 -number_of_straps $before_maps
  add_pdn_stripe -grid core -layer M9 -width $wide -spacing 1.0 -pitch $mesh_pitch \
    -offset [expr { $before_maps * $mesh_pitch + 2.0 }]
}

# Default via arrays above M6 break the cut spacing, so the cut pitch is set
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps over each macro on its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
