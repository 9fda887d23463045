# Hold buffers of a database by the kind of path that they delay
# openroad -exit -no_splash flow/report_hold_buffers.tcl, with HOLD_DB and HOLD_REPORT set

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source flow/hooks/clock_procs.tcl

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

# Clock leaf and gate group of a register: the leaf is the driver of its
# clock net, the group the first clock gate above it (or the root port)
proc clock_place { inst } {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" } {
    set clock [$inst findITerm clk]
  }
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    return [list none none]
  }
  set net [$clock getNet]
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return [list [$net getName] [$net getName]]
  }
  set leaf [[$driver getInst] getName]
  set group ungated
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      set group [$cell getName]
      break
    }
    set input [$cell findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set driver [net_driver [$input getNet]]
    if { $driver == "NULL" } {
      break
    }
  }
  return [list $leaf $group]
}

# Origin of a net through hold buffers
proc origin_of { net } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      if { [llength [$net getBTerms]] } {
        return [list port [[lindex [$net getBTerms] 0] getName]]
      }
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if { ![is_hold $inst] } {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "hold chain longer than 200 at [$net getName]"
}

# Sinks of a net through hold buffers
proc sinks_of { net } {
  set sinks {}
  set todo [list $net]
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_hold $inst] } {
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Class of one path from origin to sink
proc path_class { origin sink } {
  lassign $origin origin_kind origin_item
  lassign $sink sink_kind sink_item
  if { $origin_kind eq "port" } {
    return "port input"
  }
  if { $sink_kind eq "port" } {
    return "port output"
  }
  if { $origin_kind ne "pin" } {
    return "other"
  }
  set from [$origin_item getInst]
  set to [$sink_item getInst]
  if { [[$from getMaster] isBlock] } {
    return "SRAM output"
  }
  if { [[$to getMaster] isBlock] } {
    return "SRAM input"
  }
  set pin [[$sink_item getMTerm] getName]
  if { $pin eq "SI" && [is_register $from] } {
    lassign [clock_place $from] from_leaf from_group
    lassign [clock_place $to] to_leaf to_group
    if { $from_leaf eq $to_leaf } {
      return "scan shift, one leaf"
    }
    if { $from_group eq $to_group } {
      return "scan shift, two leaves of one gate group"
    }
    if { $from_group eq "ungated" || $to_group eq "ungated" } {
      return "scan shift, gated and ungated groups"
    }
    return "scan shift, two gate groups"
  }
  if { $pin eq "SE" } {
    return "scan enable"
  }
  return "functional"
}

# Each hold buffer counts once, under the class of the endpoints that it
# delays (mixed when they differ); endpoints count once each
set buffers [dict create]
set endpoints [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set origin [origin_of [[$inst findITerm A] getNet]]
  set classes {}
  foreach sink [sinks_of [[$inst findITerm Y] getNet]] {
    set class [path_class $origin $sink]
    lassign $sink kind item
    set key [expr { $kind eq "port" ? $item : "[[$item getInst] getName]/[[$item getMTerm] getName]" }]
    dict set endpoints $key $class
    if { $class ni $classes } {
      lappend classes $class
    }
  }
  set class [expr { [llength $classes] == 1 ? [lindex $classes 0] : "mixed" }]
  dict incr buffers $class
}

set endpoint_count [dict create]
dict for { key class } $endpoints {
  dict incr endpoint_count $class
}

set out [open $::env(HOLD_REPORT) w]
puts $out "database: $::env(HOLD_DB)"
puts $out [format "%-44s %8s %10s" class buffers endpoints]
set classes [lsort -unique [concat [dict keys $buffers] [dict keys $endpoint_count]]]
foreach class $classes {
  set count_buffers [expr { [dict exists $buffers $class] ? [dict get $buffers $class] : 0 }]
  set count_endpoints [expr { [dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0 }]
  puts $out [format "%-44s %8d %10d" $class $count_buffers $count_endpoints]
}
puts $out [format "%-44s %8d %10d" total $total [dict size $endpoints]]
close $out
puts [exec cat $::env(HOLD_REPORT)]
