# Hand-off views, loaded as a chip loads them

foreach name {HANDOFF_VIEWS HANDOFF_KIT HANDOFF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_load: $name is not set"
  }
}

# Step of this session
set step [expr { [info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "load" }]
if { $step ni {load timing table} } {
  error "views_load: HANDOFF_STEP must be load, timing or table, not $step"
}
set views [file normalize $::env(HANDOFF_VIEWS)]
set kit [file normalize $::env(HANDOFF_KIT)]
set out [file normalize $::env(HANDOFF_OUT)]
set corners {SS TT FF}
set groups {fetch cur seed result filter ring}
file mkdir $out

proc port_group { name } {
  if { [regexp {^(fetch|cur|seed|result|filter)_} $name -> group] } {
    return $group
  }
  if { [regexp {^ring_(in|out)_} $name] } {
    return ring
  }
  return ""
}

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
  read_liberty $views/brezice_gdr_TT.lib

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

# Port figures of one corner
if { $step eq "timing" } {
  foreach name {HANDOFF_CORNER HANDOFF_SOURCE} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      error "views_load: $name is not set"
    }
  }
  set corner $::env(HANDOFF_CORNER)
  set timing_source $::env(HANDOFF_SOURCE)
  if { $corner ni $corners } {
    error "views_load: HANDOFF_CORNER must be one of $corners, not $corner"
  }
  if { $timing_source ni {flat model} } {
    error "views_load: HANDOFF_SOURCE must be flat or model, not $timing_source"
  }

  # Worst figure of one port, in ps from the clock edge at the block's clock
  # pin. Inputs give the setup and hold times that the port needs around the
  # edge, outputs the latest and earliest change after it.
  proc port_figures { port } {
    set figures {}
    if { [get_property $port direction] eq "input" } {
      foreach {kind delay} {setup max hold min} {
        set worst ""
        set where ""
        foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if { $clock eq "" } {
            continue
          }
          set launch [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          if { $kind eq "setup" } {
            set value [expr { [get_property $clock period] - $launch - $slack }]
          } else {
            set value [expr { $launch - $slack }]
          }
          if { $worst eq "" || $value > $worst } {
            set worst $value
            set where [get_full_name [get_property $path endpoint]]
          }
        }
        lappend figures [list $kind $worst $where]
      }
    } else {
      foreach {kind delay} {latest max earliest min} {
        set worst ""
        set where ""
        foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if { [get_property $path startpoint_clock] eq "" } {
            continue
          }
          set value [get_property [lindex [get_property $path points] end] arrival]
          if { $worst eq "" || ($kind eq "latest" && $value > $worst) || ($kind eq "earliest" && $value < $worst) } {
            set worst $value
            set where [get_full_name [get_property $path startpoint]]
          }
        }
        lappend figures [list $kind $worst $where]
      }
    }
    return $figures
  }

  set insertion {}
  if { $timing_source eq "flat" } {
    # Cell libraries of the corner
    # They are taken by the platform's file names. A glob would also catch the
    # kit's second SIMPLE RVT library at FF, of another date.
    foreach vt {LVT RVT SLVT} {
      foreach {family stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        set lib $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp
        if { ![file exists $lib] } {
          error "views_load: $lib is missing"
        }
        read_liberty $lib
      }
    }
    # Typical SRAM views at every corner
    read_liberty $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib

    read_verilog $views/brezice_gdr.v
    link_design brezice_gdr
    read_spef $views/brezice_gdr.spef

    # func.sdc sources its parts by relative path, so the session works in
    # the views folder from here on.
    cd $views
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # The models carry neither clock uncertainty nor the SDC's input driver,
    # which the chip adds itself, so both go for the comparison. The derates
    # stay, as they are the block's own variation, which the models lose.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_drive 0 [all_inputs]

    foreach clock {clk ring_clk} {
      lappend insertion [list $clock [mean_clock_arrival $clock]]
    }
  } else {
    if { ![file exists $out/views_top.v] } {
      error "views_load: $out/views_top.v is missing, run the load step first"
    }
    read_liberty $views/brezice_gdr_$corner.lib
    read_verilog $out/views_top.v
    link_design brezice_gdr_top

    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name ring_clk -period 8000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    foreach port [get_ports *] {
      set group [port_group [get_full_name $port]]
      if { $group eq "" } {
        continue
      }
      set clock [expr { $group eq "ring" ? "ring_clk" : "clk" }]
      if { [get_property $port direction] eq "input" } {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
    set_drive 0 [all_inputs]
  }
  set_load 4 [all_outputs]

  set file_name $out/port_timing_${corner}_$timing_source.tsv
  set table [open $file_name.partial w]
  puts $table "# port timing, $timing_source, corner $corner, views $views"
  foreach item $insertion {
    puts $table [join [list [lindex $item 0] clock mean_arrival [format %.2f [lindex $item 1]] ""] "\t"]
  }
  set count 0
  foreach entry [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $entry name port
    set group [port_group $name]
    if { $group eq "" } {
      continue
    }
    foreach figure [port_figures $port] {
      lassign $figure kind value where
      set text none
      if { $value ne "" } {
        set text [format %.2f $value]
      }
      puts $table [join [list $name $group $kind $text $where] "\t"]
    }
    incr count
  }
  puts $table "# end, $count ports"
  close $table
  file rename -force $file_name.partial $file_name
  puts "views_load: $count ports at $corner ($timing_source) in $file_name"
}

# Liberty against flat
if { $step eq "table" } {
  proc read_figures { file_name } {
    if { ![file exists $file_name] } {
      error "views_load: $file_name is missing, run the timing step of its corner"
    }
    set stream [open $file_name]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    if { ![regexp {^# end, ([0-9]+) ports$} [lindex $lines end] -> count] } {
      error "views_load: $file_name is not complete"
    }
    set figures [dict create]
    set clocks [dict create]
    foreach line [lrange $lines 1 end-1] {
      set fields [split $line "\t"]
      if { [llength $fields] != 5 } {
        error "views_load: unreadable line in $file_name: $line"
      }
      lassign $fields name group kind value
      if { $group eq "clock" } {
        dict set clocks $name $value
      } elseif { $value eq "none" || [string is double -strict $value] } {
        dict set figures [list $name $kind] [list $group $value]
      } else {
        error "views_load: unreadable line in $file_name: $line"
      }
    }
    if { [dict size $figures] != 2 * $count } {
      error "views_load: $file_name holds [dict size $figures] figures for $count ports"
    }
    return [list $figures $clocks]
  }

  set worst [dict create]
  set unmatched {}
  set mean_arrival [dict create]
  foreach corner $corners {
    lassign [read_figures $out/port_timing_${corner}_model.tsv] model_figures
    lassign [read_figures $out/port_timing_${corner}_flat.tsv] flat_figures clocks
    dict set mean_arrival $corner $clocks
    if { [lsort [dict keys $model_figures]] ne [lsort [dict keys $flat_figures]] } {
      error "views_load: the model and the flat netlist have different ports at $corner"
    }
    dict for {key entry} $flat_figures {
      lassign $entry group flat_value
      set kind [lindex $key 1]
      set model_value [lindex [dict get $model_figures $key] 1]
      if { ($flat_value eq "none") != ($model_value eq "none") } {
        lappend unmatched "$corner [lindex $key 0] $kind: model $model_value, flat $flat_value"
        continue
      }
      if { $flat_value eq "none" } {
        continue
      }
      foreach {source value} [list model $model_value flat $flat_value] {
        set slot [list $group $kind $corner $source]
        if { ![dict exists $worst $slot] } {
          dict set worst $slot $value
        } elseif { $kind eq "earliest" } {
          dict set worst $slot [expr { min([dict get $worst $slot], $value) }]
        } else {
          dict set worst $slot [expr { max([dict get $worst $slot], $value) }]
        }
      }
      dict incr worst [list $group $kind $corner ports]
    }
  }

  set report [open $out/port_timing.txt w]
  puts $report "Mean clock arrival at the registers, ps (flat, func)\n"
  puts $report [format "%-8s %10s %10s" corner clk ring_clk]
  foreach corner $corners {
    set clocks [dict get $mean_arrival $corner]
    puts $report [format "%-8s %10s %10s" $corner [dict get $clocks clk] [dict get $clocks ring_clk]]
  }
  puts $report "\nWorst port figure by group, ps from the clock edge at the block's clock pin:"
  puts $report "Liberty model, flat netlist with SPEF and func.sdc (no clock uncertainty, no input driver), and flat minus Liberty\n"
  set rule [string trimright "=======  ========  =====  [string repeat {==========================  } 3]"]
  puts $report $rule
  puts $report [string trimright [format "%-7s  %-8s  %-5s  %-26s  %-26s  %-26s" group arc ports \
    {*}[lmap corner $corners { format "%s Liberty / flat / diff" $corner }]]]
  puts $report $rule
  foreach group $groups {
    foreach kind {setup hold latest earliest} {
      if { ![dict exists $worst [list $group $kind TT ports]] } {
        continue
      }
      set cells {}
      foreach corner $corners {
        set model_value [dict get $worst [list $group $kind $corner model]]
        set flat_value [dict get $worst [list $group $kind $corner flat]]
        lappend cells [format "%7.1f / %7.1f / %+6.1f" $model_value $flat_value [expr { $flat_value - $model_value }]]
      }
      puts $report [format "%-7s  %-8s  %5d  %-26s  %-26s  %-26s" $group $kind [dict get $worst [list $group $kind TT ports]] {*}$cells]
    }
  }
  puts $report $rule
  if { [llength $unmatched] } {
    puts $report "\nPorts with a figure in only one of the two:\n[join $unmatched \n]"
  }
  close $report
  set stream [open $out/port_timing.txt]
  puts [read $stream]
  close $stream
  if { [llength $unmatched] } {
    error "views_load: [llength $unmatched] port figures exist in only one of model and flat"
  }
  puts "views_load: port timing of [llength $corners] corners compared in $out/port_timing.txt"
}
