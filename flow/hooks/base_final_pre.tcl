# Late clock leaves to SLVT on the routed base layout, in the final report's session
#
# Sign-off holds port registers within 55.6 ps of the mean clock arrival,
# and the detailed route moves the register tree's leaves by a few ps from
# run to run: on u_constraint_checker.distance_valid_q_reg sign-off read
# 54.9 ps in final-r12 and OpenRCX 55.8 ps in final-r13, with the same global
# route. Each clock buffer or gate whose latest register lies more than
# leaf_late_ps after the mean at SS on OpenRCX wires goes to its SLVT
# flavour, which has the same footprint and pins, so no wire changes. A
# BUFx12 leaf gains about 7 ps. A swap is undone if the worst setup slack
# drops under min(before, leaf_setup_ps) or the worst hold slack under
# min(before, leaf_hold_ps). The ECO round repairs hold to 5 ps, and a swap
# may spend 1 ps of that.

set ::leaf_late_ps 44.0
set ::leaf_hold_ps 4.0
set ::leaf_setup_ps 20.0

proc leaf_vt_extract { } {
  set odb $::env(RESULTS_DIR)/6_leaf_vt.odb
  set spef $::env(RESULTS_DIR)/6_leaf_vt.spef
  orfs_write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/eco_extract.tcl \
    > $::env(LOG_DIR)/6_leaf_vt_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $odb
}

# Latest register arrival behind each clock driver after the mean, SS, ps,
# as {driver late registers}, latest first
proc leaf_latest { } {
  lassign [::clock_arrival::measure clk] name pins means
  if { ![dict exists $means slow] } {
    error "leaf_vt: no slow-corner clock arrival at the registers"
  }
  set mean [expr { [dict get $means slow] * 1e12 }]
  set groups {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set late [expr { [dict get $corners slow] * 1e12 - $mean }]
    if { [dict exists $groups $inst] } {
      lassign [dict get $groups $inst] latest count
      dict set groups $inst [list [expr { max($latest, $late) }] [incr count]]
    } else {
      dict set groups $inst [list $late 1]
    }
  }
  set leaves {}
  dict for {inst entry} $groups {
    lappend leaves [list $inst {*}$entry]
  }
  return [lsort -real -decreasing -index 1 $leaves]
}

proc leaf_worst { } {
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}

# The written SDC of this session does not source the arrival procedures
source /opt/signoff/sdc.tcl
source flow/hooks/clock_procs.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
leaf_vt_extract

set db [ord::get_db]
set out [open $::env(REPORTS_DIR)/6_leaf_vt.rpt w]
lassign [leaf_worst] setup0 hold0
set setup_floor [expr { min($setup0, $::leaf_setup_ps) }]
set hold_floor [expr { min($hold0, $::leaf_hold_ps) }]
set leaves [leaf_latest]
puts $out [format "before: latest leaf %s %+.1f ps, setup WNS %.1f ps, hold WNS %.1f ps (OpenRCX, slow and fast)" \
  [[lindex $leaves 0 0] getName] [lindex $leaves 0 1] $setup0 $hold0]

set swapped 0
set undone 0
foreach entry $leaves {
  lassign $entry leaf late count
  if { $late <= $::leaf_late_ps } {
    break
  }
  set from [$leaf getMaster]
  set name [$from getName]
  if { ![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} target] } {
    puts $out [format "%-32s %+6.1f ps %3d regs %-22s kept: no faster flavour" [$leaf getName] $late $count $name]
    continue
  }
  set to [$db findMaster $target]
  if { $to == "NULL" } {
    error "leaf_vt: no master $target for [$leaf getName]"
  }
  if { [$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight] } {
    error "leaf_vt: $target and $name differ in size"
  }
  $leaf swapMaster $to
  lassign [leaf_worst] setup hold
  if { $setup < $setup_floor || $hold < $hold_floor } {
    $leaf swapMaster $from
    incr undone
    puts $out [format "%-32s %+6.1f ps %3d regs %-22s undone: setup %.1f ps, hold %.1f ps" \
      [$leaf getName] $late $count $name $setup $hold]
    continue
  }
  incr swapped
  set now [lindex [lsearch -inline -index 0 [leaf_latest] $leaf] 1]
  puts $out [format "%-32s %+6.1f ps %3d regs %-22s to %s, now %+.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    [$leaf getName] $late $count $name $target $now $setup $hold]
}

set leaves [leaf_latest]
lassign [leaf_worst] setup hold
puts $out [format "after: %d buffers to SLVT, %d undone; latest leaf %s %+.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  $swapped $undone [[lindex $leaves 0 0] getName] [lindex $leaves 0 1] $setup $hold]
close $out
file delete $::env(RESULTS_DIR)/6_leaf_vt.spef
puts [exec cat $::env(REPORTS_DIR)/6_leaf_vt.rpt]
