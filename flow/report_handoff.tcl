# Pin, supply, reset and scan figures of a placed or routed database

package require json

# A failed run must not leave an earlier report behind that looks current.
set out_file $::env(REPORT_OUT)
file delete -force $out_file

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# Exact position: 3 decimals unless the half-unit centre needs a fourth
proc um_exact { value } {
  set text [format %.4f [expr { double($value) / $::dbu }]]
  return [regsub {(\.\d\d\d)0$} $text {\1}]
}

proc section { title } {
  lappend ::lines "" $title [string repeat - [string length $title]]
}

proc table { header rows } {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  foreach row [concat [list $header] $rows] {
    set cells {}
    set index 0
    foreach cell $row {
      if { [regexp {^[-0-9.]+(, [-0-9.]+)*$} $cell] } {
        lappend cells [format "%*s" [lindex $widths $index] $cell]
      } else {
        lappend cells [format "%-*s" [lindex $widths $index] $cell]
      }
      incr index
    }
    lappend ::lines [string trimright [join $cells "  "]]
  }
}

# Most common difference between sorted values, the smaller on a tie
proc common_pitch { values } {
  set counts [dict create]
  for { set index 1 } { $index < [llength $values] } { incr index } {
    dict incr counts [expr { [lindex $values $index] - [lindex $values [expr { $index - 1 }]] }]
  }
  set best ""
  dict for { pitch count } $counts {
    if { $best eq "" || $count > [dict get $counts $best] || ($count == [dict get $counts $best] && $pitch < $best) } {
      set best $pitch
    }
  }
  return $best
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

# Input of a buffer or inverter, or the clock input of a clock gate
proc cell_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || ![regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]] } {
    return ""
  }
  return [lindex $inputs 0]
}

# Clock port of a net, through the tree's buffers, inverters and gates
proc clock_port { net } {
  set start [$net getName]
  if { [dict exists $::clock_ports $start] } {
    return [dict get $::clock_ports $start]
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [input_port $net]
    if { $port ne "" } {
      dict set ::clock_ports $start $port
      return $port
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      error "report_handoff: clock net $start has no driver"
    }
    set input [cell_input [$driver getInst]]
    if { $input eq "" || [$input getNet] eq "NULL" } {
      error "report_handoff: clock net $start is driven by [[$driver getInst] getName], not a clock tree cell"
    }
    set net [$input getNet]
  }
  error "report_handoff: clock net $start is too deep to trace"
}
set clock_ports [dict create]

# Die and core
section "Die and core (um)"
table {item x y} [list \
  [list "die outline" [um [expr { [$die xMax] - [$die xMin] }]] [um [expr { [$die yMax] - [$die yMin] }]]] \
  [list "core area" [um [expr { [$core xMax] - [$core xMin] }]] [um [expr { [$core yMax] - [$core yMin] }]]] \
  [list "core offset, west and south" [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]]] \
  [list "core offset, east and north" [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]]

# Signal pins: edge, layers, shape and position along the edge
set groups {
  fetch          {fetch_*}
  "current block" {cur_*}
  seed           {seed_*}
  ring           {ring_in_* ring_out_* ring_clk ring_rst_n ring_scan_*}
  result         {result_*}
  filter         {filter_*}
  "clock, reset, scan" {clk rst_n scan_en scan_in* scan_out*}
}
set pins [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set edge ""
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if { $edge ne "" } {
        continue
      }
      set size "[um [expr { [$box xMax] - [$box xMin] }]] x [um [expr { [$box yMax] - [$box yMin] }]]"
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 - [$die xMin] }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 - [$die yMin] }]
      if { [$box yMax] == [$die yMax] } {
        lassign [list north $x] edge position
      } elseif { [$box yMin] == [$die yMin] } {
        lassign [list south $x] edge position
      } elseif { [$box xMax] == [$die xMax] } {
        lassign [list east $y] edge position
      } elseif { [$box xMin] == [$die xMin] } {
        lassign [list west $y] edge position
      }
    }
  }
  if { $edge eq "" } {
    error "report_handoff: port $name has no pin shape on the die edge"
  }
  set group ""
  foreach { label patterns } $groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set group $label
        break
      }
    }
    if { $group ne "" } {
      break
    }
  }
  if { $group eq "" } {
    error "report_handoff: port $name belongs to no interface"
  }
  dict set pins $name [dict create group $group edge $edge position $position \
    layers [lsort -unique $layers] size $size]
}

# Pins by interface
set rows {}
foreach { label patterns } $groups {
  set edges [dict create]
  dict for { name pin } $pins {
    if { [dict get $pin group] eq $label } {
      dict lappend edges [dict get $pin edge] [list [dict get $pin position] [dict get $pin layers]]
    }
  }
  if { [dict size $edges] == 0 } {
    error "report_handoff: no pin of the $label interface ($patterns)"
  }
  dict for { edge entries } $edges {
    set entries [lsort -real -index 0 $entries]
    set layers [lsort -unique [concat {*}[lmap entry $entries { lindex $entry 1 }]]]
    set ranges {}
    set first [lindex $entries 0 0]
    set last $first
    set count 0
    foreach entry $entries {
      set position [lindex $entry 0]
      if { $position - $last > 2.0 * $dbu } {
        lappend ranges [list $first $last $count]
        set first $position
        set count 0
      }
      set last $position
      incr count
    }
    lappend ranges [list $first $last $count]
    set lead [list $label $edge [join $layers ,] [llength $entries]]
    foreach range $ranges {
      lassign $range first last count
      lappend rows [concat $lead [list "[um $first] to [um $last]" $count]]
      set lead {"" "" "" ""}
    }
  }
}
section "Pins by interface (um from the south-west die corner; ranges merge pins less than 2 um apart)"
table {interface edge layer pins range "pins in range"} $rows

# Named pins
set rows {}
foreach name {ring_scan_in clk ring_clk rst_n ring_rst_n scan_en} {
  if { ![dict exists $pins $name] } {
    error "report_handoff: no port $name"
  }
  set pin [dict get $pins $name]
  lappend rows [list $name [dict get $pin edge] [join [dict get $pin layers] ,] [um_exact [dict get $pin position]]]
}
section "Named pins"
table {port edge layer position} $rows

# Pin geometry by edge
set rows {}
foreach edge {north south east west} {
  set entries {}
  set layers {}
  set sizes {}
  dict for { name pin } $pins {
    if { [dict get $pin edge] eq $edge } {
      lappend entries [list [dict get $pin position] $name]
      lappend layers {*}[dict get $pin layers]
      lappend sizes [dict get $pin size]
    }
  }
  if { [llength $entries] == 0 } {
    continue
  }
  set entries [lsort -real -index 0 $entries]
  set closest ""
  for { set index 1 } { $index < [llength $entries] } { incr index } {
    lassign [lindex $entries [expr { $index - 1 }]] before before_name
    lassign [lindex $entries $index] after after_name
    if { $closest eq "" || $after - $before < $closest } {
      set closest [expr { $after - $before }]
      set between "$before_name, $after_name"
    }
  }
  if { $closest eq "" } {
    lassign {"" "single pin"} closest between
  } else {
    set closest [um $closest]
  }
  lappend rows [list $edge [llength $entries] [join [lsort -unique $layers] ,] \
    [join [lsort -unique $sizes] ", "] $closest $between]
}
section "Pin geometry by edge (shape w x h in um)"
table {edge pins layer shape "closest centres" between} $rows

# Supply straps
set straps [dict create]
set pads [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [llength [$net getSWires]] == 0 } {
    error "report_handoff: no special wires on $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set dx [expr { [$wire xMax] - [$wire xMin] }]
      set dy [expr { [$wire yMax] - [$wire yMin] }]
      # Short pieces are landing pads of the via stacks, not straps, and
      # would make up a pitch of their own.
      if { max($dx, $dy) < 10 * min($dx, $dy) } {
        dict incr pads $layer
        continue
      }
      if { $dx > $dy } {
        set entry [list horizontal $dy [expr { [$wire yMin] + [$wire yMax] }] [$wire xMin] [$wire xMax]]
      } else {
        set entry [list vertical $dx [expr { [$wire xMin] + [$wire xMax] }] [$wire yMin] [$wire yMax]]
      }
      dict lappend straps "$layer $net_name" $entry
    }
  }
}

# Centre pitch from the doubled centres, so odd widths stay whole numbers
proc strap_summary { entries } {
  set centres [lsort -integer -unique [lmap entry $entries { lindex $entry 2 }]]
  set pitch [common_pitch $centres]
  if { $pitch ne "" } {
    set pitch [um [expr { $pitch / 2.0 }]]
  }
  return [list $centres $pitch]
}

# M9 straps
set m9_rows {}
foreach net_name {VDD VSS} {
  if { ![dict exists $straps "M9 $net_name"] } {
    error "report_handoff: no M9 strap on $net_name"
  }
  set entries [dict get $straps "M9 $net_name"]
  if { [lsort -unique [lmap entry $entries { lindex $entry 0 }]] ne "vertical" } {
    error "report_handoff: an M9 strap of $net_name is not vertical"
  }
  lassign [strap_summary $entries] centres pitch
  set widths [lsort -integer -unique [lmap entry $entries { lindex $entry 1 }]]
  set low [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 3 }]]
  set high [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 4 }]]
  lappend m9_rows [list $net_name [llength $entries] [join [lmap width $widths { um $width }] ", "] $pitch \
    "[um [expr { [lindex $centres 0] / 2.0 }]] to [um [expr { [lindex $centres end] / 2.0 }]]" \
    "[um [expr { $low - [$die yMin] }]] to [um [expr { $high - [$die yMin] }]]"]
}
section "M9 straps (um)"
table {net straps widths "centre pitch" "x of centres" "y extent"} $m9_rows

# Supply layers
set rows {}
foreach layer [[$block getTech] getLayers] {
  set layer_name [$layer getName]
  if { [$layer getType] ne "ROUTING" || ![regexp {^M[1-9]$} $layer_name] } {
    continue
  }
  if { ![dict exists $straps "$layer_name VDD"] && ![dict exists $straps "$layer_name VSS"] } {
    if { [dict exists $pads $layer_name] } {
      lappend rows [list $layer_name "pads only" "" "" "" "" "" [dict get $pads $layer_name]]
    } else {
      lappend rows [list $layer_name "no special wire"]
    }
    continue
  }
  set row [list $layer_name]
  set all {}
  set counts {}
  foreach net_name {VDD VSS} {
    if { ![dict exists $straps "$layer_name $net_name"] } {
      error "report_handoff: $layer_name has straps of one supply net only"
    }
    set entries [dict get $straps "$layer_name $net_name"]
    lappend all {*}$entries
    lassign [strap_summary $entries] centres pitch
    lappend counts [llength $centres] $pitch
  }
  set directions [lsort -unique [lmap entry $all { lindex $entry 0 }]]
  set widths [lsort -integer -unique [lmap entry $all { lindex $entry 1 }]]
  set pad_count [expr { [dict exists $pads $layer_name] ? [dict get $pads $layer_name] : "" }]
  lappend rows [concat $row [list [join $directions ,] [join [lmap width $widths { um $width }] ", "]] $counts $pad_count]
}
section "Supply layers (um; lines are distinct strap centre lines, pitch the most common between lines of one net)"
table {layer direction widths "VDD lines" "VDD pitch" "VSS lines" "VSS pitch" pads} $rows

# Registers and their clock ports
set registers [dict create]
set gates [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set clock_pin $iterm
    }
  }
  if { $clock_pin eq "" || [$clock_pin getNet] eq "NULL" } {
    error "report_handoff: [$inst getName] has no connected clock pin"
  }
  set port [clock_port [$clock_pin getNet]]
  if { [$master isBlock] } {
    dict incr macros $port
  } elseif { [string match ICG* [$master getName]] } {
    dict incr gates $port
  } else {
    dict set registers [$inst getName] [list $port [[$clock_pin getNet] getName]]
  }
}
if { [dict size $registers] == 0 } {
  error "report_handoff: no register in the database"
}

# Reset synchronizers
set rows {}
foreach prefix {u_sync_rst u_sync_ring_rst} {
  set count 0
  set nets {}
  set ports {}
  dict for { name entry } $registers {
    if { [string match "$prefix.*" $name] || [string match "$prefix/*" $name] } {
      incr count
      lappend ports [lindex $entry 0]
      lappend nets [lindex $entry 1]
    }
  }
  if { $count == 0 } {
    error "report_handoff: no flop under $prefix"
  }
  lappend rows [list $prefix $count [join [lsort -unique $ports] ,] [join [lsort -unique $nets] ", "]]
}
section "Reset synchronizers"
table {instance flops "clock port" "net on CLK"} $rows

# Scan chains
if { [catch { open $::env(REPORT_CHAINS) } stream] } {
  error "report_handoff: cannot open the chain file: $stream"
}
set text [read $stream]
close $stream
if { [catch { json::json2dict $text } record] } {
  error "report_handoff: $::env(REPORT_CHAINS) does not parse: $record"
}
if { [catch { dict get $record chains } chains] } {
  error "report_handoff: $::env(REPORT_CHAINS) has no chains list"
}
if { [llength $chains] == 0 } {
  error "report_handoff: $::env(REPORT_CHAINS) holds no chain"
}

# Inversions from a net back to the stage before: buffers pass, inverters
# invert. Returns the count and the instance or input port reached.
proc trace_back { net } {
  set start [expr { $net eq "NULL" ? "" : [$net getName] }]
  set inversions 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      break
    }
    set port [input_port $net]
    if { $port ne "" } {
      return [list $inversions port $port]
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set input [cell_input $inst]
    if { $input eq "" || [string match ICG* [[$inst getMaster] getName]] } {
      return [list $inversions inst [$inst getName] [[$driver getMTerm] getName]]
    }
    if { [regexp {^(INV|CKINV)} [[$inst getMaster] getName]] } {
      incr inversions
    }
    set net [$input getNet]
  }
  error "report_handoff: scan path through net '$start' has no source"
}

# Polarity rule: each stage that launches from QN inverts (every SDFH does),
# each inverter on the path inverts, buffers do not; an even total leaves
# the pattern true at the output, an odd one inverts it.
set rows {}
set summary [dict create]
foreach chain $chains {
  foreach key {scan_in scan_out clock flops} {
    if { ![dict exists $chain $key] } {
      error "report_handoff: a chain in $::env(REPORT_CHAINS) has no $key"
    }
  }
  set in_port [dict get $chain scan_in]
  set out_port [dict get $chain scan_out]
  set clock [dict get $chain clock]
  set flops [dict get $chain flops]
  if { [llength $flops] == 0 } {
    error "report_handoff: chain $in_port has no flop"
  }
  if { [dict exists $chain length] && [dict get $chain length] != [llength $flops] } {
    error "report_handoff: chain $in_port gives length [dict get $chain length] for [llength $flops] flops"
  }
  foreach port [list $in_port $out_port] {
    if { [$block findBTerm $port] eq "NULL" } {
      error "report_handoff: chain port $port is not in the database"
    }
  }

  set inversions 0
  set before [list port $in_port]
  foreach name $flops {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "report_handoff: chain $in_port flop $name is not in the database"
    }
    if { ![dict exists $registers $name] || [lindex [dict get $registers $name] 0] ne $clock } {
      error "report_handoff: chain $in_port flop $name is not clocked by $clock"
    }
    set scan_pin [$inst findITerm SI]
    if { $scan_pin eq "NULL" } {
      error "report_handoff: chain $in_port flop $name has no SI pin"
    }
    set reached [trace_back [$scan_pin getNet]]
    if { [lrange $reached 1 2] ne $before } {
      error "report_handoff: chain $in_port: SI of $name comes from [lrange $reached 1 end], not [join $before { }]"
    }
    incr inversions [lindex $reached 0]
    if { [$inst findITerm QN] ne "NULL" && [$inst findITerm Q] eq "NULL" } {
      incr inversions
      set before [list inst $name]
    } else {
      error "report_handoff: chain $in_port flop $name ([[$inst getMaster] getName]) does not launch from QN alone"
    }
  }
  set reached [trace_back [[$block findBTerm $out_port] getNet]]
  if { [lrange $reached 1 2] ne $before || [lindex $reached 3] ne "QN" } {
    error "report_handoff: $out_port is driven from [lrange $reached 1 end], not the last flop of its chain"
  }
  incr inversions [lindex $reached 0]
  set polarity [expr { $inversions % 2 == 0 ? "true" : "inverted" }]
  lappend rows [list $in_port $out_port $clock [llength $flops] $inversions $polarity]
  dict incr summary [list $clock [llength $flops] $polarity]
}
set rows [lsort -dictionary -index 0 $rows]
section "Scan chains (polarity: each QN stage and inverter inverts; even total true, odd inverted)"
table {"scan in" "scan out" clock flops inversions polarity} $rows

# Chain summary
set rows {}
foreach key [lsort -dictionary [dict keys $summary]] {
  lassign $key clock length polarity
  lappend rows [list $clock [dict get $summary $key] $length $polarity]
}
section "Scan chain summary"
table {clock chains length polarity} $rows

# Clock sinks
set counts [dict create]
dict for { name entry } $registers {
  dict incr counts [lindex $entry 0]
}
set rows {}
foreach port [lsort -unique [concat [dict keys $counts] [dict keys $gates] [dict keys $macros]]] {
  set row [list $port]
  foreach sinks [list $counts $gates $macros] {
    lappend row [expr { [dict exists $sinks $port] ? [dict get $sinks $port] : 0 }]
  }
  lappend rows $row
}
section "Clock sinks (clock pins by source port)"
table {clock registers "clock gates" macros} $rows

# Report
set stream [open $out_file w]
puts $stream "Handoff figures of [$block getName] from [file tail $::env(REPORT_ODB)] and [file tail $::env(REPORT_CHAINS)]"
puts $stream [join $lines \n]
close $stream
puts "report_handoff: wrote $out_file"
