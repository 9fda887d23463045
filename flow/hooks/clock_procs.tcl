# SRAM clock taps and stage reports, shared by the clock tree and later stages

# Clock arrival at a pin and one corner, in ps (rising edge, not inverted)
proc clock_arrival_ps { pin corner } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $times clk $corner] } {
    error "no clk arrival at $pin ($corner)"
  }
  return [expr { [dict get $times clk $corner] * 1e12 }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of a tree below a root net, through buffers only (no gate, no inverter)
proc buffer_tree_nets { root } {
  set nets [list $root]
  set todo [list $root]
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" && $out ni $nets } {
        lappend nets $out
        lappend todo $out
      }
    }
  }
  return $nets
}

# The ungated tree net under root whose driver's arrival lies within 12 ps of
# target_ps, and of those the one with a pin closest to x y; else the nearest in time
proc choose_tap_net { root target_ps x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen NULL
  set chosen_cost inf
  foreach net [buffer_tree_nets $root] {
    set driver [net_driver $net]
    if { $driver == "NULL" || [string match sram_clkbuf* [[$driver getInst] getName]]
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set error [expr { abs([clock_arrival_ps [iterm_name $driver] slow] - $target_ps) }]
    set distance inf
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr { min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)) }]
    }
    set cost [expr { $error <= 12 ? $distance : 1e6 + $error }]
    if { $cost < $chosen_cost } {
      set chosen $net
      set chosen_cost $cost
    }
  }
  if { $chosen == "NULL" } {
    error "cts: no buffered tree net under [$root getName]"
  }
  return $chosen
}

# The pin of net closest to x y, as its location
proc nearest_pin_xy { net x y } {
  set best {}
  set best_distance inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $distance < $best_distance } {
      set best [list $pin_x $pin_y]
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM gets its own clock buffer, fed from the ungated tree net whose
# arrival lets the pin see the clock offset_ps ahead of the mean register
# arrival. The buffer stands at that net's pin nearest the SRAM, so that the
# wire to the SRAM hangs on the buffer and not on the tree: with the buffer
# at the SRAM's pin, four SRAMs put their wires on one delay net of the tree
# (the first clean run of the gate balance), slowing every gate group below
# it by up to 60 ps after the groups had been balanced. The tap wire's delay
# is not known beforehand, so the taps are moved in a few rounds by the
# offset that was measured.
proc hang_srams_on_register_tree { pins offset_ps buffer_cell buffer_ps rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name registers means
  set target [expr { [dict get $means slow] * 1e12 - $offset_ps - $buffer_ps }]

  set choices {}
  foreach entry $pins {
    lassign $entry inst_name net_name
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    lappend choices [list $inst_name $pin $net_name [choose_tap_net [$block findNet $net_name] $target $x $y] $x $y]
  }

  set ::sram_clock_taps {}
  set index 0
  foreach choice $choices {
    lassign $choice inst_name pin net_name tap x y
    set location [nearest_pin_xy $tap $x $y]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend ::sram_clock_taps [list $inst_name sram_clkbuf_$index $net_name]
    incr index
  }
  global_connect
  detailed_placement

  # Measured offsets, then taps moved by what is missing
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk] name registers means
    set wanted [expr { [dict get $means slow] * 1e12 - $offset_ps }]
    set moves {}
    foreach tap $::sram_clock_taps {
      lassign $tap inst_name buffer_name net_name
      set late [expr { [clock_arrival_ps $inst_name/clk slow] - $wanted }]
      puts "cts: round $round $inst_name [format %+.1f $late] ps from the wanted arrival"
      if { abs($late) <= 8 } {
        continue
      }
      set input [[$block findInst $buffer_name] findITerm A]
      set tap_arrival [clock_arrival_ps [iterm_name [net_driver [$input getNet]]] slow]
      lassign [[[$block findInst $inst_name] findITerm clk] getAvgXY] found x y
      lappend moves [list $input [choose_tap_net [$block findNet $net_name] [expr { $tap_arrival - $late }] $x $y] $x $y]
    }
    if { [llength $moves] == 0 || $round == $rounds } {
      break
    }
    foreach move $moves {
      lassign $move input tap x y
      $input disconnect
      set location [nearest_pin_xy $tap $x $y]
      $input connect $tap
      [$input getInst] setLocation {*}$location
    }
    detailed_placement
  }
  estimate_parasitics -placement
  foreach tap $::sram_clock_taps {
    lassign $tap inst_name buffer_name net_name
    set tap [[[$block findInst $buffer_name] findITerm A] getNet]
    puts "cts: $inst_name/clk through $buffer_name from [$tap getName]"
  }
}

# Leaf buffers placed far from their sinks. The tree builder's H-tree puts a
# gated branch's leaf buffers on the tree's grid, which for a gate whose
# registers spread over half the core left up to 90 um of wire after the leaf
# buffer (run final-r1: 22 register clock pins over the 60 ps slew limit).
# A leaf buffer whose farthest sink lies more than max_um away moves to the
# centre of its sinks; its input wire grows by about what its output wire
# loses. Legalisation follows in the caller.
proc pull_clock_leaves { max_um file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-36s %6s %10s %10s" leaf sinks before_um after_um]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set sinks {}
        break
      }
      lappend sinks [$iterm getInst]
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set far 0
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    if { $far <= $max_um * $dbu } {
      continue
    }
    set cx [expr { round($sx / double([llength $sinks])) }]
    set cy [expr { round($sy / double([llength $sinks])) }]
    set after 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set after [expr { max($after, abs($x - $cx) + abs($y - $cy)) }]
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    puts $out [format "%-36s %6d %10.1f %10.1f" [$inst getName] [llength $sinks] \
      [expr { $far / double($dbu) }] [expr { $after / double($dbu) }]]
    incr moved
  }
  puts $out "moved $moved leaf buffers (farthest sink over $max_um um)"
  close $out
  puts "cts: moved $moved clock leaf buffers to the centre of their sinks"
}

# SRAM clock arrivals against the mean register arrival at each corner
proc report_sram_clock_offsets { file } {
  lassign [::clock_arrival::measure clk] name pins means
  set out [open $file w]
  puts $out [format "%-44s %8s %8s %8s %8s" SRAM slow_ps early_ps fast_ps early_ps]
  foreach entry $::sram_clock_taps {
    lassign $entry inst_name
    set row [list $inst_name]
    foreach corner {slow fast} {
      set arrival [clock_arrival_ps $inst_name/clk $corner]
      set mean [expr { [dict get $means $corner] * 1e12 }]
      lappend row [format %.1f $arrival] [format %.1f [expr { $mean - $arrival }]]
    }
    puts $out [format "%-44s %8s %8s %8s %8s" {*}$row]
  }
  foreach corner {slow fast} {
    puts $out "mean register arrival $corner: [format %.1f [expr { [dict get $means $corner] * 1e12 }]] ps"
  }
  close $out
  puts [exec cat $file]
}

# Slack, hold buffers near the SRAMs and the SRAM paths of a stage
proc report_stage_timing { stage } {
  set file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { 10 * $dbu }]

  set macros {}
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getName]
      lappend boxes [$inst getBBox]
    }
  }
  set hold_all 0
  set hold_near 0
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
      continue
    }
    incr hold_all
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin
           && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
        incr hold_near
        break
      }
    }
  }

  set clock_pins {}
  set input_pins {}
  foreach name $macros {
    lappend clock_pins [get_pins $name/clk]
    foreach pin [get_pins $name/*] {
      if { [get_property $pin direction] eq "input" && [get_name $pin] ne "$name/clk" } {
        lappend input_pins $pin
      }
    }
  }

  sta::redirect_file_begin $file
  puts "$stage: hold buffers $hold_all, within 10 um of an SRAM $hold_near"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach scene {slow fast} {
    puts "$scene setup and hold"
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format slack_only
  }
  puts "\nSRAM read paths (slow)"
  report_checks -from $clock_pins -path_delay max -scenes slow -group_path_count 3 -format end
  puts "\nSRAM inputs, setup (slow) and hold (fast)"
  report_checks -to $input_pins -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -to $input_pins -path_delay min -scenes fast -group_path_count 3 -format end
  puts "\nWorst paths"
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  report_clock_skew
  report_design_area
  sta::redirect_file_end
  puts [exec cat $file]
}

# Sinks of a leaf buffer, or an empty list when it drives another buffer
proc leaf_sinks { inst } {
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Half perimeter of the box around the given pins, in um
proc pin_span_um { iterms } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
}

proc pin_centroid { iterms } {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { round($sx / double([llength $iterms])) }] [expr { round($sy / double([llength $iterms])) }]]
}

# A copy of a clock buffer on the same input net, driving the given sinks
# from their centre (clkbuf_SUFFIX on clknet_SUFFIX)
proc copy_clock_driver { inst suffix sinks } {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_$suffix]
  set net [odb::dbNet_create $block clknet_$suffix]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[pin_centroid $sinks]
  $copy setPlacementStatus PLACED
  return $copy
}

# Leaves whose sinks span more than max_um. A small gated group can have its
# registers in two places far apart, and one leaf buffer then drives both
# (final-r2: 10 sinks over 140 um read 85 ps of slew at TT). Such a leaf is
# cut at the widest gap along the longer side of its sink box, and the far
# part gets a copy of the buffer on the same input net, until every part fits.
proc split_clock_leaves { max_um file } {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-36s %6s %10s %s" leaf sinks span_um parts]
  set todo {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] && [llength [leaf_sinks $inst]] > 1 } {
      lappend todo $inst
    }
  }
  set count 0
  while { [llength $todo] } {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks [leaf_sinks $inst]
    if { [llength $sinks] < 2 } {
      continue
    }
    set span [pin_span_um $sinks]
    if { $span <= $max_um } {
      continue
    }

    # Widest gap along the longer side
    set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
    set cut 1
    set widest -1
    for { set index 1 } { $index < [llength $sorted] } { incr index } {
      set gap [expr { [lindex $sorted $index 1] - [lindex $sorted [expr { $index - 1 }] 1] }]
      if { $gap > $widest } {
        set widest $gap
        set cut $index
      }
    }
    set near [lmap entry [lrange $sorted 0 [expr { $cut - 1 }]] { lindex $entry 0 }]
    set far [lmap entry [lrange $sorted $cut end] { lindex $entry 0 }]

    set copy [copy_clock_driver $inst split_$count $far]
    $inst setLocation {*}[pin_centroid $near]
    $inst setPlacementStatus PLACED
    puts $out [format "%-36s %6d %10.1f %d + %d" [$inst getName] [llength $sinks] $span [llength $near] [llength $far]]
    lappend todo $inst $copy
    incr count
  }
  puts $out "split $count leaves (sinks over $max_um um apart)"
  close $out
  global_connect
  puts "cts: split $count clock leaves whose sinks spanned over $max_um um"
}

# Every leaf's sinks within max_um, or the stage stops
proc check_clock_leaf_spans { max_um file } {
  set block [ord::get_db_block]
  set out [open $file a]
  set leaves 0
  set widest 0
  set over {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set sinks [leaf_sinks $inst]
    if { [llength $sinks] == 0 } {
      continue
    }
    incr leaves
    set span [pin_span_um $sinks]
    set widest [expr { max($widest, $span) }]
    if { $span > $max_um } {
      lappend over "[$inst getName] [format %.1f $span] um"
    }
  }
  puts $out "leaf span check: $leaves leaves, widest [format %.1f $widest] um, limit $max_um um, [llength $over] over"
  foreach line $over {
    puts $out "  $line"
  }
  close $out
  if { $leaves == 0 } {
    error "cts: no clock leaves found"
  }
  if { [llength $over] } {
    error "cts: [llength $over] clock leaves span more than $max_um um"
  }
  puts "cts: $leaves clock leaves, widest sink span [format %.1f $widest] um (limit $max_um um)"
}

# A clock net driven by a buffer that also drives buffers: its driver, its
# buffer sinks and its other sinks (SRAMs left out), each with its distance
# from the driver in um; an empty list for any other net
proc branch_net_sinks { net } {
  if { [$net getSigType] ne "CLOCK" } {
    return {}
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found x0 y0
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] ne "INPUT" || [$master isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set entry [list $iterm [expr { (abs($x - $x0) + abs($y - $y0)) / double($dbu) }]]
    if { [string match BUF* [$master getName]] } {
      lappend buffers $entry
    } else {
      lappend others $entry
    }
  }
  if { [llength $buffers] == 0 } {
    return {}
  }
  return [list $driver $buffers $others]
}

# Registers and clock gates hung on a branch net of the tree (a net that also
# drives buffers) see the slew of the whole branch wire. In final-r4 at TT on
# sign-off's parasitics, such sinks up to 31 um from their driver read at
# most 19 ps, and one register 61 um away read 69 ps against the 60 ps limit
# (runs/final-r4_branch_sinks.txt). A register farther than max_um from the
# driver moves to the nearest leaf buffer on the same net, if one lies within
# max_um, so that it arrives with the registers of that leaf; in final-r4 the
# register on the branch net arrived 43 ps before the mean, a buffer stage
# ahead of its neighbours. Other far sinks (clock gates, and registers with
# no leaf near) move to a copy of the driver on the same input net, placed at
# their centre, so that they keep their depth. Legalisation follows in the
# caller.
proc split_branch_sinks { max_um file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-36s %6s %6s %10s" driver buffers moved farthest_um]
  set count 0
  foreach net [$block getNets] {
    set found [branch_net_sinks $net]
    if { [llength $found] == 0 } {
      continue
    }
    lassign $found driver buffers others
    set far {}
    set farthest 0
    foreach entry $others {
      lassign $entry iterm distance
      if { $distance > $max_um } {
        lappend far $iterm
        set farthest [expr { max($farthest, $distance) }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set inst [$driver getInst]
    set leaves {}
    foreach entry $buffers {
      set leaf [[lindex $entry 0] getInst]
      if { [llength [leaf_sinks $leaf]] } {
        lappend leaves $leaf
      }
    }
    set rest {}
    foreach iterm $far {
      set master [[[$iterm getInst] getMaster] getName]
      set nearest NULL
      set nearest_um inf
      lassign [$iterm getAvgXY] found x y
      foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found lx ly
        set distance [expr { (abs($x - $lx) + abs($y - $ly)) / double($dbu) }]
        if { $distance < $nearest_um } {
          set nearest $leaf
          set nearest_um $distance
        }
      }
      if { [string match ICG* $master] || $nearest == "NULL" || $nearest_um > $max_um } {
        lappend rest $iterm
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts $out [format "%-36s %6d %6d %10.1f  register to leaf %s, %.1f um" [$inst getName] [llength $buffers] 1 \
        $farthest [$nearest getName] $nearest_um]
    }
    set far $rest
    if { [llength $far] == 0 } {
      continue
    }
    copy_clock_driver $inst branch_$count $far
    puts $out [format "%-36s %6d %6d %10.1f" [$inst getName] [llength $buffers] [llength $far] $farthest]
    incr count
  }
  puts $out "split $count branch nets (registers or gates over $max_um um from the driver)"
  close $out
  global_connect
  puts "cts: $count branch nets gave their far sinks a leaf of their own"
}

# Every non-buffer sink of a branch net within max_um of the driver, or the
# stage stops
proc check_branch_sinks { max_um file } {
  set block [ord::get_db_block]
  set out [open $file a]
  set sinks 0
  set farthest 0
  set over {}
  foreach net [$block getNets] {
    set found [branch_net_sinks $net]
    if { [llength $found] == 0 } {
      continue
    }
    foreach entry [lindex $found 2] {
      lassign $entry iterm distance
      incr sinks
      set farthest [expr { max($farthest, $distance) }]
      if { $distance > $max_um } {
        lappend over "[iterm_name $iterm] on [$net getName] [format %.1f $distance] um"
      }
    }
  }
  puts $out "branch sink check: $sinks sinks on branch nets, farthest [format %.1f $farthest] um, limit $max_um um, [llength $over] over"
  foreach line $over {
    puts $out "  $line"
  }
  close $out
  if { [llength $over] } {
    error "cts: [llength $over] sinks of branch nets lie more than $max_um um from their driver"
  }
  puts "cts: $sinks sinks on branch nets, farthest [format %.1f $farthest] um from the driver (limit $max_um um)"
}

# Registers behind each clock gate, through buffers, as instance names
proc gate_registers { gate } {
  set names {}
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach tree_net [buffer_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match ICG* $master] } {
        return {}
      }
      if { ![string match BUF* $master] } {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return $names
}

# Mean arrival of each clock gate's registers after the mean of all
# registers (slow corner, ps), as a dict of gate instance to {late count}
proc gate_group_lateness { } {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr { [dict get $means slow] * 1e12 }]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
  }
  set groups {}
  foreach gate [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set sum 0.0
    set count 0
    foreach reg [gate_registers $gate] {
      if { [dict exists $arrival $reg] } {
        set sum [expr { $sum + [dict get $arrival $reg] }]
        incr count
      }
    }
    if { $count } {
      dict set groups $gate [list [expr { $sum / $count - $mean }] $count]
    }
  }
  return $groups
}

# Mean arrival of the registers on each clock buffer's output net after the
# mean of all registers (slow corner, ps), as a dict of buffer instance to
# {late count}; buffers that drive no register are left out
proc leaf_group_lateness { } {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr { [dict get $means slow] * 1e12 }]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
  }
  set groups {}
  foreach leaf [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$leaf getMaster] getName]] } {
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set reg [[$iterm getInst] getName]
      if { [$iterm getIoType] eq "INPUT" && [dict exists $arrival $reg] } {
        set sum [expr { $sum + [dict get $arrival $reg] }]
        incr count
      }
    }
    if { $count } {
      dict set groups $leaf [list [expr { $sum / $count - $mean }] $count]
    }
  }
  return $groups
}

# Fine clock gates whose registers arrive late. The tree builder balances a
# gated branch against the rest by strings of delay buffers, chosen before
# its own tree under the gate is placed and wired, and in final-r4 it left
# gate groups up to 76 ps after the mean register arrival at SS (port skew,
# u_constraint_checker.legal_mask0[7]_reg behind gate _76430_ and ten delay
# buffers). A gate whose registers' mean arrival lies more than late_ps
# after the mean of all registers (slow corner) is fed instead from a copy
# of one of the buffers ahead of it, placed beside that buffer and driven
# from the same net: the gate then arrives with that buffer's output. Of
# the buffers within max_um of the gate, the one whose arrival brings the
# group nearest the mean is chosen. The copy adds one buffer input to the
# net above, where the gate itself on that net would add its wire: when
# gates were put straight on the nets above (cts-r9), 14 of them on one
# net, their load slowed the nets and every group below them, and the
# latest group went from 69 to 86 ps over eight rounds; with copies it
# stayed at 69 ps while each round mended the groups it moved (cts-r10).
# With kind leaves, the groups are the registers of each clock buffer's
# output net and the copy drives that buffer's input: a leaf that the tree
# builder hung far out on a branch net arrives late inside a gate group that
# is itself balanced (compact-r2: clkbuf_leaf_55__39614_, 126 um from its
# driver, its registers 51.8 ps after the mean in the placement estimate and
# 76.0 ps at sign-off).
# Each net takes at most per_net copies a round, the latest groups first,
# and the arrivals are measured again before the next round. Buffers left
# without a load are removed. Legalisation follows in the caller.
proc balance_clock_gates { late_ps max_um per_net rounds file {kind gates} } {
  if { $kind eq "gates" } {
    set clock_pin CLK
  } elseif { $kind eq "leaves" } {
    set clock_pin A
  } else {
    error "balance_clock_gates: kind must be gates or leaves, not $kind"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-5s %-28s %5s %9s %-28s %-28s %9s" round gate regs late_ps from to shift_ps]
  set total 0
  set removed 0
  for { set round 1 } { 1 } { incr round } {
    estimate_parasitics -placement
    if { $kind eq "gates" } {
      set groups [gate_group_lateness]
    } else {
      set groups [leaf_group_lateness]
    }
    set worst [lindex [lsort -real -decreasing -index 1 [lmap {gate entry} $groups { list [$gate getName] [lindex $entry 0] }]] 0]
    puts $out [format "round %d: latest group %s at %+.1f ps" $round {*}$worst]
    if { $round > $rounds } {
      break
    }
    set candidates {}
    dict for {gate entry} $groups {
      lassign $entry late count
      if { $late <= $late_ps } {
        continue
      }
      set input [$gate findITerm $clock_pin]
      lassign [$input getAvgXY] found gx gy
      set driver [net_driver [$input getNet]]
      if { $driver == "NULL" } {
        continue
      }
      set start [clock_arrival_ps [iterm_name $driver] slow]
      set best NULL
      set best_left [expr { abs($late) }]
      set best_shift 0
      for { set level 0 } { $level < 10 } { incr level } {
        set buffer_input [[$driver getInst] findITerm A]
        if { $buffer_input == "NULL" } {
          break
        }
        set upper [net_driver [$buffer_input getNet]]
        if { $upper == "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]] } {
          break
        }
        set driver $upper
        lassign [$driver getAvgXY] found x y
        if { (abs($x - $gx) + abs($y - $gy)) / double($dbu) > $max_um } {
          continue
        }
        set shift [expr { $start - [clock_arrival_ps [iterm_name $driver] slow] }]
        set left [expr { abs($late - $shift) }]
        if { $left < $best_left } {
          set best [$driver getInst]
          set best_left $left
          set best_shift $shift
        }
      }
      if { $best != "NULL" } {
        lappend candidates [list $late $gate $input $best $count $best_shift]
      }
    }
    set taken {}
    set moved 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate late gate input buffer count shift
      set above [[$buffer findITerm A] getNet]
      if { [dict exists $taken $above] && [dict get $taken $above] >= $per_net } {
        continue
      }
      dict incr taken $above
      set from [[$input getNet] getName]
      set copy [copy_clock_driver $buffer [expr { $kind eq "gates" ? "gate" : "leaf" }]_$total [list $input]]
      $copy setLocation {*}[$buffer getLocation]
      puts $out [format "%-5d %-28s %5d %+9.1f %-28s %-28s %9.1f" $round [$gate getName] $count $late $from "copy of [$buffer getName]" $shift]
      incr moved
      incr total
    }
    if { $moved == 0 } {
      break
    }
    # Buffers of the tree left without a load
    set found 1
    while { $found } {
      set found 0
      foreach inst [$block getInsts] {
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        set net [[$inst findITerm Y] getNet]
        if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
          continue
        }
        if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          set found 1
        }
      }
    }
  }
  if { $kind eq "gates" } {
    puts $out "fed $total gates from copies of buffers ahead of them, removed $removed unloaded clock buffers (groups over $late_ps ps late, buffers within $max_um um, $per_net copies a net a round)"
  } else {
    puts $out "fed $total leaf buffers from copies of buffers ahead of them, removed $removed unloaded clock buffers (leaf groups over $late_ps ps late, buffers within $max_um um, $per_net copies a net a round)"
  }
  close $out
  global_connect
  puts "cts: fed $total late clock [expr { $kind eq "gates" ? "gates" : "leaf buffers" }] from copies of buffers ahead of them, removed $removed unloaded clock buffers"
}

# The latest gate groups at a step of the stage, appended to file
proc report_gate_groups { label late_ps file {kind gates} } {
  if { $kind eq "gates" } {
    set groups [gate_group_lateness]
  } else {
    set groups [leaf_group_lateness]
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {gate entry} $groups { list [$gate getName] [lindex $entry 0] }]]
  set over 0
  foreach entry $ranked {
    if { [lindex $entry 1] > $late_ps } {
      incr over
    }
  }
  set out [open $file a]
  puts $out [format "%s: %d %s groups, %d over %d ps late, latest %s" $label [llength $ranked] [expr { $kind eq "gates" ? "gate" : "leaf" }] $over $late_ps \
    [join [lmap entry [lrange $ranked 0 2] { format "%s %+.1f ps" {*}$entry }] ", "]]
  close $out
}
