# Hand-off views, loaded as a chip loads them

foreach name {HANDOFF_VIEWS HANDOFF_KIT HANDOFF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_load: $name is not set"
  }
}

# The port timing of the models against flat timing is compared by
# flow/port_timing.tcl and flow/compare_models.py.
set step load
set views [file normalize $::env(HANDOFF_VIEWS)]
set kit [file normalize $::env(HANDOFF_KIT)]
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out

# Block in a top
if { $step eq "load" } {
  set margin_um [expr { [info exists ::env(HANDOFF_MARGIN)] ? $::env(HANDOFF_MARGIN) : 20.0 }]
  set block_lef [expr { [info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$views/brezice_gdr.lef" }]
  set min_layer M2
  set max_layer M7

  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $block_lef
  read_liberty $views/brezice_gdr_func_TT_late.lib

  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster brezice_gdr]
  if { $master eq "NULL" } {
    error "views_load: $block_lef has no macro brezice_gdr"
  }
  if { [$master getType] ne "BLOCK" } {
    error "views_load: brezice_gdr is of class [$master getType], not BLOCK"
  }

  # Top netlist
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      dict lappend ports $base [list $index $direction]
    } else {
      dict set ports $name [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $ports {
    set direction [lindex $bits 0 1]
    if { [llength $bits] == 1 && [lindex $bits 0 0] eq "" } {
      lappend declarations "  $direction $base;"
    } else {
      set indices [lsort -integer [lmap bit $bits { lindex $bit 0 }]]
      if { [lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1 } {
        error "views_load: bus $base has the bits $indices, not 0 to [expr { [llength $indices] - 1 }]"
      }
      lappend declarations "  $direction \[[lindex $indices end]:0\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set netlist [open $out/views_top.v w]
  puts $netlist "module brezice_gdr_top ([join [dict keys $ports] {, }]);"
  puts $netlist [join $declarations "\n"]
  puts $netlist "  brezice_gdr u_block (\n[join $connections ",\n"]\n  );"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $out/views_top.v
  link_design brezice_gdr_top

  # Outline on the common grid
  # The block's origin lies on a common multiple of the track pitches and of
  # the site, else its pins and straps fall between the top's tracks.
  proc gcd { a b } {
    while { $b != 0 } {
      lassign [list $b [expr { $a % $b }]] a b
    }
    return $a
  }
  set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
  if { $site eq "NULL" } {
    error "views_load: no site asap7sc7p5t in the cell LEF"
  }
  set grid_step 1
  set lengths [list [$site getWidth] [$site getHeight]]
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getPitch] > 0 } {
      lappend lengths [$layer getPitch]
    }
  }
  foreach length $lengths {
    set grid_step [expr { $grid_step / [gcd $grid_step $length] * $length }]
  }
  set margin [expr { int(ceil($margin_um * $dbu / $grid_step)) * $grid_step }]
  set block_width [$master getWidth]
  set block_height [$master getHeight]
  set die_width [expr { ($block_width + 2 * $margin) / double($dbu) }]
  set die_height [expr { ($block_height + 2 * $margin) / double($dbu) }]
  puts "views_load: block [expr { $block_width / double($dbu) }] x [expr { $block_height / double($dbu) }] um,\
    margin [expr { $margin / double($dbu) }] um on a grid of [expr { $grid_step / double($dbu) }] um"

  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
  source $kit/openRoad/make_tracks.tcl

  # Block as a fixed macro
  place_inst -name u_block -origin [list [expr { $margin / double($dbu) }] [expr { $margin / double($dbu) }]] \
    -orientation R0 -status FIRM
  cut_rows

  # Pin access
  # A pin counts only with a shape on M2 to M7 that touches the block's edge
  # on a track of the top, since the abstract blocks every layer inside.
  set block [ord::get_db_block]
  set min_level [[$tech findLayer $min_layer] getRoutingLevel]
  set max_level [[$tech findLayer $max_layer] getRoutingLevel]
  set faults {}
  set reachable 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies "$name [llength $shapes] shapes on [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]"
      continue
    }
    set usable 0
    foreach box $shapes {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if { $level < $min_level || $level > $max_level } {
        continue
      }
      if { [$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != $block_width && [$box yMax] != $block_height } {
        continue
      }
      set grid [$block findTrackGrid $layer]
      if { [$layer getDirection] eq "HORIZONTAL" } {
        set centre [expr { $margin + ([$box yMin] + [$box yMax]) / 2 }]
        set tracks [$grid getGridY]
      } else {
        set centre [expr { $margin + ([$box xMin] + [$box xMax]) / 2 }]
        set tracks [$grid getGridX]
      }
      if { [lsearch -sorted -integer $tracks $centre] >= 0 } {
        set usable 1
      }
    }
    if { $usable } {
      incr reachable
    } else {
      lappend faults $name
    }
  }
  puts "views_load: $reachable block pins on a track of $min_layer to $max_layer at the block's edge"
  puts "views_load: supply pins: [join $supplies {, }]"
  if { [llength $faults] } {
    error "views_load: [llength $faults] of [expr { $reachable + [llength $faults] }] block pins lack a shape on\
      $min_layer to $max_layer that touches the block's edge on a track of the top: [lrange $faults 0 9]"
  }
  if { [llength $supplies] != 2 } {
    error "views_load: the block has [llength $supplies] supply pins, expected VDD and VSS"
  }

  # Top pins, placement check, global route
  place_pins -hor_layers M4 -ver_layers M5
  check_placement -verbose
  set_routing_layers -signal $min_layer-$max_layer
  global_route -verbose -congestion_report_file $out/views_top_congestion.rpt
  report_wire_length -global_route -summary

  write_def $out/views_top.def
  puts "views_load: PASS, brezice_gdr placed in a $die_width x $die_height um top, $reachable pins reached by global route"
}
