# Scan chains by location: 16 core chains on clk and one ring chain on ring_clk

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 16

source flow/scan_procs.tcl

# Clock source port of a clock pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  set inversions 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" 0]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] [expr { $inversions % 2 }]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list "" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKBUF)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "scan stitch: clock of [[$iterm getInst] getName] is too deep to trace"
}

proc pin_center { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  error "scan stitch: port [$bterm getName] is not placed"
}

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {(^|\.)u_sync_[^.]*\.} [plain_name [$inst getName]]] } {
    error "scan stitch: synchronizer flop [$inst getName] was swapped"
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  if { ![dict exists $domains $source] } {
    error "scan stitch: [$inst getName] is clocked from '$source', which is neither clk nor ring_clk"
  }
  if { $inverted } {
    error "scan stitch: [$inst getName] takes an inverted $source"
  }
  lassign [flop_center $inst] x y
  dict lappend domains $source [list $inst $x $y]
}

# Core chains: equal vertical strips from west to east. Each chain climbs the
# west half of its strip and comes down the east half, so both ends lie near
# the scan pins on the south edge.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $core_flops]
if { $count < $core_chains } {
  error "scan stitch: only $count core scan flops"
}
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  set strip [lrange $core_flops $first $last]
  set half [expr { [llength $strip] / 2 }]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# The strips take the scan port pairs in the order of the scan_in pins from west to east
set ports {}
for { set index 0 } { $index < $core_chains } { incr index } {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm == "NULL" } {
    error "scan stitch: no port scan_in\[$index\]"
  }
  lappend ports [list $index [lindex [pin_center $bterm] 0]]
}
set port_order [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

# Ring chain: nearest neighbour from the ring_scan_in pin
set ring_flops [dict get $domains ring_clk]
if { [llength $ring_flops] == 0 } {
  error "scan stitch: no ring scan flops"
}
lassign [pin_center [$block findBTerm ring_scan_in]] x y
set ring_chain {}
while { [llength $ring_flops] > 0 } {
  set best 0
  set best_distance -1
  set position 0
  foreach entry $ring_flops {
    set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  set entry [lindex $ring_flops $best]
  set ring_flops [lreplace $ring_flops $best $best]
  lappend ring_chain [lindex $entry 0]
  lassign [lrange $entry 1 2] x y
}

# Wire one chain: port net into the first SI, each QN into the next SI, and
# the last QN through a buffer into the output port, whose tie cell goes.
proc stitch_chain { block db flops in_port out_port } {
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  set net [$in_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [plain_name $in_port]]
    $in_bterm connect $net
  }
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      set inputs {}
      foreach term [$driver getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          lappend inputs [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
  # An instance name with brackets comes back unmatched from a SPEF, so the
  # bus index becomes part of a plain name.
  set buffer_name "[string map {[ _ ] {}} [plain_name $out_port]]_scan_buffer"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [pin_center $out_bterm] x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], $y)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set record [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $record "{\n \"inverting_stages\": true,\n \"chains\": \["
set entries {}
for { set position 0 } { $position < $core_chains } { incr position } {
  set index [lindex $port_order $position]
  set flops [lindex $chains $position]
  stitch_chain $block $db $flops "scan_in\[$index\]" "scan_out\[$index\]"
  lappend entries [list "scan_in\[$index\]" "scan_out\[$index\]" clk $flops]
}
stitch_chain $block $db $ring_chain ring_scan_in ring_scan_out
lappend entries [list ring_scan_in ring_scan_out ring_clk $ring_chain]

set separator ""
foreach entry $entries {
  lassign $entry in_port out_port clock flops
  set names [lmap inst $flops { format "\"%s\"" [string map {\\ \\\\} [$inst getName]] }]
  puts -nonewline $record "$separator  {\"scan_in\": \"$in_port\", \"scan_out\": \"$out_port\", \"clock\": \"$clock\", \"length\": [llength $flops],\n   \"flops\": \[[join $names {, }]\]}"
  set separator ",\n"
}
puts $record "\n ]\n}"
close $record

puts "scan stitch: $core_chains core chains of [expr { $count / $core_chains }] to [expr { ($count + $core_chains - 1) / $core_chains }] flops, ring chain of [llength $ring_chain]"
