# Stage checks that stop the flow

# Every timing endpoint constrained, every clock and port delay in place. The
# asynchronous resets have no input delay and end on a set_max_delay, which
# check_setup still lists, so an item that a max delay bounds is accepted.
proc bounded_by_max_delay { name } {
  if { [llength [get_ports -quiet $name]] } {
    set options [list -from [get_ports $name]]
  } else {
    set options [list -to [get_pins $name]]
  }
  sta::redirect_string_begin
  report_checks {*}$options -path_delay max -format end
  set text [sta::redirect_string_end]
  return [string match "*max_delay*" $text]
}

proc flow_check_constraints { stage } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set faults {}
  set heading ""
  foreach line [split $text "\n"] {
    if { [string match "Warning:*" $line] } {
      set heading $line
    } elseif { [string match "*missing set_input_delay*" $heading] || [string match "*unconstrained endpoints*" $heading] } {
      if { ![bounded_by_max_delay [string trim $line]] } {
        lappend faults "$heading [string trim $line]"
      }
    } elseif { [string trim $line] ne "" } {
      lappend faults "$heading [string trim $line]"
    }
  }
  if { [llength $faults] > 0 } {
    puts [join $faults "\n"]
    error "$stage: check_setup found [llength $faults] unconstrained or unclocked items"
  }
  puts "$stage: check_setup clean apart from max-delay bounds"
}

# Every constraint of the flow SDC matches an object
proc flow_check_sdc_matches { stage } {
  sta::redirect_string_begin
  set failed [catch { source $::env(BREZICE_SDC) } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error "$stage: $::env(BREZICE_SDC) stops: $message"
  }
  if { [regexp -line {.*(not found|matches no|no objects).*} $text line] } {
    error "$stage: a constraint matches nothing: $line"
  }
  puts "$stage: every constraint of $::env(BREZICE_SDC) matches"
}

# Every macro placed, locked, inside the core, on the manufacturing grid and clear of the others
proc flow_check_macros { stage } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {LOCKED FIRM COVER} } {
      error "$stage: macro $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "$stage: macro $name leaves the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      error "$stage: macro $name is off the manufacturing grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
        error "$stage: macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Placement legal
proc flow_check_placement { stage } {
  set violations [check_placement -verbose]
  if { $violations ne "" && $violations != 0 } {
    error "$stage: $violations placement violations"
  }
}

# scan_en reaches only SE pins of scan flops and clock gates, through
# buffers and inverters, or the stage stops: the flow's SDC bounds its paths
# by the shift period on that ground
proc check_scan_enable_loads { stage } {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "$stage: no scan_en port or net"
  }
  set todo [list [$port getNet]]
  set seen {}
  set loads 0
  set faults {}
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend todo [$out getNet]
          }
        }
      } elseif { $pin eq "SE" && [regexp {^(SDF|ICG)} $master] } {
        incr loads
      } else {
        lappend faults "[$inst getName]/$pin ($master)"
      }
    }
  }
  if { [llength $faults] } {
    puts [join [lrange $faults 0 19] "\n"]
    error "$stage: scan_en reaches [llength $faults] pins other than scan and clock gate SE pins"
  }
  if { $loads == 0 } {
    error "$stage: scan_en reaches no SE pin"
  }
  puts "$stage: scan_en reaches $loads SE pins and nothing else"
}
