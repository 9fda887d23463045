# Netlist edits shared by the scan steps

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

# A net that nothing reads any more loses its tie cells and buffers
proc remove_dead_net { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TIEHI|TIELO|BUF|HB)} $master] } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
