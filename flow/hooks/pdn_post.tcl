# Every supply pin on its net and both grids connected

source flow/hooks/checks.tcl
global_connect
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  error "pdn: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
}

# Cells are not placed yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
