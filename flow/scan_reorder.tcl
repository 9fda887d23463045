# Scan chains reordered once the clock tree is built
#
# The chains are stitched by location after global placement, before any
# clock arrival is known, so neighbours often sit on leaves far apart in
# time. In final-r2, 5,659 of the 9,310 hold buffers delayed a shift from
# one register to a neighbour clocked later. Each chain keeps its registers
# and its ports; its leaves are walked from the latest arrival to the
# earliest, so that a shift never goes to a register clocked more than one
# bin later. Inside a bin the leaves follow their location.

package require json

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_ps 5.0

# Clock arrival of a register at the slow corner, in ps, whichever its clock
proc register_arrival_ps { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for { clock corners } $times {
    return [expr { [dict get $corners slow] * 1e12 }]
  }
  error "scan reorder: no clock arrival at $pin"
}

# Input of the buffer that the stitch step put in front of a scan output.
# Placement may have buffered the last register's output net between it and
# this buffer, and those buffers can also drive the register's functional
# loads, so the chain is rejoined at this buffer and nowhere before it.
proc scan_out_pin { block port } {
  set name "[string map {[ _ ] {}} [plain_name $port]]_scan_buffer"
  set buffer [$block findInst $name]
  if { $buffer == "NULL" } {
    error "scan reorder: no buffer $name in front of $port"
  }
  return [$buffer findITerm A]
}

set stream [open $::env(RESULTS_DIR)/scan_chains.json]
set record [json::json2dict [read $stream]]
close $stream

sta::worst_slack_cmd max
set chains_out {}
set old_nets {}
set report [open $::env(REPORTS_DIR)/4_cts_scan_order.rpt w]
puts $report [format "%-16s %6s %7s %9s %9s" chain length leaves wire_before wire_after]

foreach chain [dict get $record chains] {
  set names [dict get $chain flops]
  set flops [lmap name $names { $block findInst $name }]
  if { "NULL" in $flops } {
    error "scan reorder: a register of [dict get $chain scan_in] is missing"
  }
  set first [lindex $flops 0]
  set in_net [[$first findITerm SI] getNet]
  set out_pin [scan_out_pin $block [dict get $chain scan_out]]

  # Leaves with their mean arrival (slow corner) and centre
  set leaves [dict create]
  foreach flop $flops {
    set leaf [[net_driver [[$flop findITerm CLK] getNet]] getInst]
    dict lappend leaves [$leaf getName] $flop
  }
  set order {}
  dict for { leaf members } $leaves {
    set sum 0
    set sy 0
    foreach flop $members {
      set sum [expr { $sum + [register_arrival_ps "[$flop getName]/CLK"] }]
      set sy [expr { $sy + [lindex [$flop getLocation] 1] }]
    }
    set mean [expr { $sum / [llength $members] }]
    lappend order [list $leaf [expr { int(floor($mean / $bin_ps)) }] [expr { $sy / [llength $members] }] $members]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -decreasing -index 1 $order]

  set new_flops {}
  foreach entry $order {
    set members [lmap flop [lindex $entry 3] { list $flop [lindex [$flop getLocation] 1] }]
    foreach item [lsort -integer -index 1 $members] {
      lappend new_flops [lindex $item 0]
    }
  }

  # Shift wire before and after, as the sum of register distances
  set lengths {}
  foreach list [list $flops $new_flops] {
    set total 0
    for { set index 1 } { $index < [llength $list] } { incr index } {
      lassign [[lindex $list [expr { $index - 1 }]] getLocation] x0 y0
      lassign [[lindex $list $index] getLocation] x1 y1
      set total [expr { $total + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    lappend lengths [expr { $total / double($dbu) }]
  }

  # Rewire: port net into the first SI, each QN into the next SI, the last QN to scan_out
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    set net [$scan_in getNet]
    if { $net != $in_net } {
      lappend old_nets $net
    }
    $scan_in disconnect
  }
  set net $in_net
  foreach flop $new_flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      error "scan reorder: [$flop getName]/QN is not connected"
    }
  }
  lappend old_nets [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $net

  puts $report [format "%-16s %6d %7d %9.0f %9.0f" [dict get $chain scan_in] [llength $new_flops] \
    [dict size $leaves] {*}$lengths]
  dict set chain flops [lmap flop $new_flops { $flop getName }]
  lappend chains_out $chain
}
close $report

# Buffers left driving nothing go
foreach net [lsort -unique $old_nets] {
  remove_dead_net $net
}

# The record of the reordered chains, in the form of the stitch step's
set stream [open $::env(RESULTS_DIR)/scan_chains_cts.json w]
puts $stream "{\n \"inverting_stages\": true,\n \"chains\": \["
set separator ""
foreach chain $chains_out {
  set names [lmap name [dict get $chain flops] { format "\"%s\"" [string map {\\ \\\\} $name] }]
  puts -nonewline $stream "$separator  {\"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\
 \"clock\": \"[dict get $chain clock]\", \"length\": [llength $names],\n   \"flops\": \[[join $names {, }]\]}"
  set separator ",\n"
}
puts $stream "\n ]\n}"
close $stream
puts [exec cat $::env(REPORTS_DIR)/4_cts_scan_order.rpt]
