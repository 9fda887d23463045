# Port timing of the block at one corner and in one mode, measured on a grid
# of points: the points of the timing model's tables and the middle of every
# interval between them. With PT_SOURCE = flat it reads the flat netlist with
# its parasitics and the mode's SDC, and its figures are the
# characterisation from which flow/liberty_model.py writes the models. With
# PT_SOURCE = model it reads the late and early models as a max and min pair
# in a top of one instance, and its figures are compared with the flat ones
# by flow/compare_models.py. One corner and one mode a session, since with
# several corners loaded a generated view takes the slow corner's clock
# arrival at the fast one.
#
# Environment:
#   PT_SOURCE   flat or model
#   PT_MODE     func or shift
#   PT_CORNER   SS, TT or FF
#   PT_VIEWS    views folder (brezice_gdr.v, brezice_gdr.spef, constraints/)
#   PT_KIT      run-time copy of the platform (lib/NLDM)
#   PT_OUT      output TSV
#   PT_SLEWS    the tables' input slews in ps, ascending
#   PT_LOADS    the tables' output loads in fF, ascending
#   PT_FLAT     with PT_SOURCE = model: the flat TSV that gives each port's
#               launch or capture clock
#   PT_LATE, PT_EARLY  with PT_SOURCE = model: the two Liberty files
#
# Points: the slews and loads of the tables with the middle of each interval
# put between them make the measured axes. Point CiDj sets the clock pins'
# slew to place i of the slew axis, and the data inputs' slew and the
# outputs' load to place j of theirs; even places are the tables' points.
# C0D0 is the first point, the one a chip most likely uses. Input figures
# (setup, hold) are in ps from the clock edge at the block's clock pin to the
# data edge at the port; output figures (latest, earliest) are the change at
# the port after that clock edge.
#
# Output rows, tab-separated:
#   point port direction kind edge clock other_clock value where
# kind is setup, hold, latest, earliest, slew_latest, slew_earliest, cap
# (pin and wire capacitance in fF, point "-") or port (no figure, point "-").
# For inputs clock is the capturing clock and other_clock the clock of the
# input delay; for outputs clock is the launching clock and other_clock the
# clock of the output delay.

foreach name {PT_SOURCE PT_MODE PT_CORNER PT_VIEWS PT_KIT PT_OUT PT_SLEWS PT_LOADS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port_timing: $name is not set"
  }
}
set source_kind $::env(PT_SOURCE)
set mode $::env(PT_MODE)
set corner $::env(PT_CORNER)
set views [file normalize $::env(PT_VIEWS)]
set kit [file normalize $::env(PT_KIT)]
set out_file [file normalize $::env(PT_OUT)]
if { $source_kind ni {flat model} } {
  error "port_timing: PT_SOURCE must be flat or model, not $source_kind"
}
if { $mode ni {func shift} } {
  error "port_timing: PT_MODE must be func or shift, not $mode"
}
if { $corner ni {SS TT FF} } {
  error "port_timing: PT_CORNER must be SS, TT or FF, not $corner"
}

# Measured axes: the tables' points with the middle of each interval
proc measured_axis { name values } {
  if { [llength $values] < 2 } {
    error "port_timing: $name needs two numbers or more"
  }
  set axis {}
  foreach value $values {
    if { ![string is double -strict $value] } {
      error "port_timing: $name has $value, which is no number"
    }
    if { [llength $axis] } {
      set last [lindex $axis end]
      if { $value <= $last } {
        error "port_timing: $name must ascend"
      }
      lappend axis [expr { ($last + $value) / 2.0 }]
    }
    lappend axis $value
  }
  return [lmap value $axis { format %g $value }]
}
set slew_axis [measured_axis PT_SLEWS $::env(PT_SLEWS)]
set load_axis [measured_axis PT_LOADS $::env(PT_LOADS)]
if { [llength $slew_axis] != [llength $load_axis] } {
  error "port_timing: PT_SLEWS and PT_LOADS need as many numbers each"
}
set points [dict create]
for { set data_place 0 } { $data_place < [llength $slew_axis] } { incr data_place } {
  for { set clock_place 0 } { $clock_place < [llength $slew_axis] } { incr clock_place } {
    dict set points C${clock_place}D${data_place} [list [lindex $slew_axis $clock_place] \
      [lindex $slew_axis $data_place] [lindex $load_axis $data_place]]
  }
}
set clock_ports {clk ring_clk}
set started [clock seconds]

# In func the periods of clk and ring_clk (1111 and 8000 ps) have no common
# multiple within OpenSTA's search, and it warns at every path search. Every
# path between the two clocks is bounded by set_max_delay and has no hold
# check (constraints/crossings.sdc), so the warning is dropped.
suppress_msg 1010

# Figures of ports, one kind and one edge: the worst path of each port and
# clock. Setup and hold are the times that the data edge needs before and
# after the clock edge at the clock pin: the period less the launch and the
# slack, and the launch less the slack. The worst path by slack is the worst
# figure, as period and launch are fixed for one port and clock. Inputs are
# searched from a group at a time, and no two inputs of a group reach a
# common pin, so the worst path at each endpoint is one port's.
proc port_figures { names kind edge } {
  set ports [get_ports $names]
  switch $kind {
    setup { set paths [find_timing_paths -${edge}_from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] }
    hold { set paths [find_timing_paths -${edge}_from $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] }
    latest { set paths [find_timing_paths -${edge}_to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] }
    earliest { set paths [find_timing_paths -${edge}_to $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] }
  }
  set figures [dict create]
  foreach path $paths {
    set capture [get_property $path endpoint_clock]
    set launch_clock [get_property $path startpoint_clock]
    # A path that starts or ends unclocked (the reset bound) has no clock to
    # relate its figure to here; the reset input's arc comes from its capture
    if { $capture in {"" NULL} } {
      continue
    }
    set capture [get_name $capture]
    if { $launch_clock in {"" NULL} } {
      set launch_clock $capture
    } else {
      set launch_clock [get_name $launch_clock]
    }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set slack [get_property $path slack]
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    switch $kind {
      setup {
        set port $startpoint
        set clock $capture
        set other $launch_clock
        set value [expr { [get_property [get_clocks $capture] period] - $launch - $slack }]
        set where $endpoint
      }
      hold {
        set port $startpoint
        set clock $capture
        set other $launch_clock
        set value [expr { $launch - $slack }]
        set where $endpoint
      }
      default {
        set port $endpoint
        set clock $launch_clock
        set other $capture
        set value [get_property [lindex $points end] arrival]
        set where $startpoint
        if { [get_property [get_property $path startpoint] direction] eq "input" && $startpoint ni $::clock_ports } {
          error "port_timing: $port has a path from the input $startpoint; the models have no combinational arcs"
        }
      }
    }
    if { $port ni $names } {
      error "port_timing: a path of $kind $edge of [llength $names] ports names $port"
    }
    set worse [expr { $kind eq "earliest" ? "<" : ">" }]
    if { ![dict exists $figures $port $clock] || [expr "$value $worse [lindex [dict get $figures $port $clock] 1]"] } {
      dict set figures $port $clock [list $other $value $where]
    }
  }
  return $figures
}

proc put_row { stream fields } {
  puts $stream [join $fields "\t"]
}

# Design
if { $source_kind eq "flat" } {
  # Cell libraries of the corner, by the platform's file names. A glob would
  # also catch the kit's second SIMPLE RVT library at FF, of another date.
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set lib $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp
      if { ![file exists $lib] } {
        error "port_timing: $lib is missing"
      }
      read_liberty $lib
    }
  }
  # The SRAMs have a typical view only, used at every corner
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty $kit/lib/NLDM/fakeram_256x128.lib
  read_verilog $views/brezice_gdr.v
  link_design brezice_gdr
  read_spef $views/brezice_gdr.spef

  # The SDC sources its parts by relative path
  cd $views
  set ::clock_tree_built 1
  # The models carry no input driver, which the chip adds itself: the SDC's
  # set_driving_cell is left out while it is read. OpenSTA has no command
  # that removes a driving cell, and set_drive 0 is no way round it: it
  # leaves the cell in place, and on a port without one it sets an ideal
  # driver that holds the port's slew at 0 whatever set_input_transition says.
  rename set_driving_cell ::port_timing_set_driving_cell
  proc set_driving_cell { args } {}
  read_sdc constraints/$mode.sdc
  rename set_driving_cell {}
  rename ::port_timing_set_driving_cell set_driving_cell
  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  # which leaves every register behind a gate untimed in shift. There the
  # scan enable is held at the scan flops alone, and the gates pass their clock.
  set scan_enables {}
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins */SE] {
      if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend scan_enables $pin
      }
    }
    if { ![llength $scan_enables] } {
      error "port_timing: no scan flop's SE pin found"
    }
    set_case_analysis 1 $scan_enables
    puts "port_timing: scan_en held at [llength $scan_enables] scan flops, clock gates left free"
  }

  # The models carry no clock uncertainty, which the chip adds itself. The
  # derates stay: they are the block's own variation, which the models carry.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
} else {
  foreach name {PT_FLAT PT_LATE PT_EARLY} {
    if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
      error "port_timing: $name is not set or its file is missing"
    }
  }
  read_liberty -max $::env(PT_LATE)
  read_liberty -min $::env(PT_EARLY)
  # A top of one instance, every port of the block on a port of the top
  set stream [open $::env(PT_FLAT)]
  set port_names {}
  set port_clock [dict create]
  foreach line [split [read $stream] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    lassign [split $line "\t"] point name direction kind edge clock other
    if { $kind eq "port" } {
      lappend port_names [list $name $direction]
    } elseif { $kind in {setup hold latest earliest} } {
      dict set port_clock $name $other
    }
  }
  close $stream
  set directions [dict create]
  set widths [dict create]
  foreach entry $port_names {
    lassign $entry name direction
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      dict set directions $base $direction
      dict incr widths $base
    } else {
      dict set directions $name $direction
    }
  }
  set netlist [open [file rootname $out_file].v w]
  set declarations {}
  dict for {base direction} $directions {
    if { [dict exists $widths $base] } {
      lappend declarations "  $direction \[[expr { [dict get $widths $base] - 1 }]:0\] $base;"
    } else {
      lappend declarations "  $direction $base;"
    }
  }
  puts $netlist "module brezice_gdr_top ([join [dict keys $directions] {, }]);"
  puts $netlist [join $declarations "\n"]
  puts $netlist "  brezice_gdr u_block ([join [lmap base [dict keys $directions] { format {.%s(%s)} $base $base }] {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog [file rootname $out_file].v
  link_design brezice_gdr_top

  set periods [dict create func {1111 8000} shift {10000 10000}]
  lassign [dict get $periods $mode] clk_period ring_clk_period
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  dict for {name clock} $port_clock {
    set port [get_ports $name]
    if { [get_property $port direction] eq "input" } {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

set stream [open $out_file.partial w]
puts $stream "# port timing, source $source_kind, mode $mode, corner $corner"
dict for {point setting} $points {
  puts $stream "# point $point clock_slew [lindex $setting 0] data_slew [lindex $setting 1] load [lindex $setting 2]"
}

# Every port, and the capacitance that the chip's driver sees at each input:
# the pins of the port's net and its wire
set port_list [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
set scene [sta::cmd_scene]
foreach name $port_list {
  set port [get_ports $name]
  set direction [get_property $port direction]
  put_row $stream [list - $name $direction port - - - - -]
  if { $source_kind eq "flat" } {
    set net [get_nets -quiet $name]
    set cap 0.0
    if { $net ne "" } {
      set cap [expr { ([$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]) * 1e15 }]
    }
    put_row $stream [list - $name $direction cap - - - [format %.4f $cap] -]
  }
}

# Mean clock arrival at the registers, for the models' clock tree arcs
if { $source_kind eq "flat" } {
  foreach clock $clock_ports {
    put_row $stream [list - $clock input mean_arrival rise $clock - [format %.3f [mean_clock_arrival $clock]] -]
  }
}

# The pins that each input reaches, through the timing graph
proc reached_pins { name } {
  set reached [dict create]
  set vertices [[sta::get_port_pin_error "port" [get_ports $name]] vertices]
  while { [llength $vertices] } {
    set vertex [lindex $vertices end]
    set vertices [lreplace $vertices end end]
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set pin [[$edges next] to_pin]
      set pin_name [get_full_name $pin]
      if { ![dict exists $reached $pin_name] } {
        dict set reached $pin_name 1
        lappend vertices {*}[$pin vertices]
      }
    }
    $edges finish
  }
  return [dict keys $reached]
}

# Inputs in groups that share no reached pin, each in the first group it fits
proc input_groups { names } {
  set groups {}
  set owners [dict create]
  foreach name $names {
    set pins [reached_pins $name]
    set taken {}
    foreach pin $pins {
      if { [dict exists $owners $pin] } {
        lappend taken {*}[dict get $owners $pin]
      }
    }
    set group 0
    while { $group in $taken } {
      incr group
    }
    if { $group == [llength $groups] } {
      lappend groups {}
    }
    lset groups $group [concat [lindex $groups $group] [list $name]]
    foreach pin $pins {
      dict lappend owners $pin $group
    }
  }
  return $groups
}

set data_inputs [lmap name $port_list {
  expr { $name ni $clock_ports && [get_property [get_ports $name] direction] eq "input" ? $name : [continue] }
}]
set outputs [lmap name $port_list {
  expr { [get_property [get_ports $name] direction] eq "output" ? $name : [continue] }
}]
set groups [input_groups $data_inputs]
puts "port_timing: [llength $data_inputs] inputs in [llength $groups] groups that reach no common pin,\
  [expr { [clock seconds] - $started }] s"

proc measure_ports { stream point groups outputs } {
  set figures [dict create]
  foreach group $groups {
    foreach kind {setup hold} {
      foreach edge {rise fall} {
        dict for {port by_clock} [port_figures $group $kind $edge] {
          dict set figures $port $kind $edge $by_clock
        }
      }
    }
  }
  if { [llength $outputs] } {
    foreach kind {latest earliest} {
      foreach edge {rise fall} {
        dict for {port by_clock} [port_figures $outputs $kind $edge] {
          dict set figures $port $kind $edge $by_clock
        }
      }
    }
  }
  foreach name [lsort -dictionary [concat {*}$groups $outputs]] {
    set direction [get_property [get_ports $name] direction]
    set kinds [expr { $direction eq "input" ? {setup hold} : {latest earliest} }]
    foreach kind $kinds {
      foreach edge {rise fall} {
        if { ![dict exists $figures $name $kind $edge] } {
          continue
        }
        dict for {clock entry} [dict get $figures $name $kind $edge] {
          lassign $entry other value where
          put_row $stream [list $point $name $direction $kind $edge $clock $other [format %.3f $value] $where]
        }
      }
    }
    if { $direction eq "output" } {
      foreach {kind min_max} {slew_latest max slew_earliest min} {
        foreach edge {rise fall} {
          put_row $stream [list $point $name $direction $kind $edge - - \
            [format %.3f [get_property [get_ports $name] slew_${min_max}_$edge]] -]
        }
      }
    }
  }
}

# Slews by set_input_transition and loads by set_load, checked once timing
# is updated. A slew annotated on the port instead reaches the far pins of
# the port's net unchanged, as if the net had no wire.
#
# This OpenSTA reduces a port net's parasitics with the port's load of the
# first delay calculation and keeps that reduction when set_load changes.
# The extraction is read again at every new load, and each output net's
# wire capacitance must stay that of the first point.
set applied_load ""
set wire_caps [dict create]
proc apply_point { setting } {
  lassign $setting clock_slew data_slew load
  if { $load ne $::applied_load } {
    set_load $load [all_outputs]
    if { $::source_kind eq "flat" } {
      read_spef $::views/brezice_gdr.spef
    }
    set ::applied_load $load
  }
  set data_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|ring_clk)$}]
  set_input_transition $clock_slew [get_ports $::clock_ports]
  set_input_transition $data_slew [get_ports $data_ports]
  sta::delays_invalid
  sta::worst_slack_cmd max

  set wrong {}
  foreach {name expected} [list clk $clock_slew ring_clk $clock_slew [lindex $data_ports 0] $data_slew \
                             [lindex $data_ports end] $data_slew] {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set actual [get_property [get_ports $name] $property]
      if { abs($actual - $expected) > 0.001 } {
        lappend wrong "$name $property $actual ps for $expected ps"
      }
    }
  }
  if { $::source_kind eq "flat" } {
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set net [get_nets -quiet $name]
      if { $net eq "" } {
        continue
      }
      set wire [expr { [$net wire_capacitance [sta::cmd_scene] max] * 1e15 }]
      if { ![dict exists $::wire_caps $name] } {
        dict set ::wire_caps $name $wire
      } elseif { abs($wire - [dict get $::wire_caps $name]) > 0.001 } {
        lappend wrong "$name wire [format %.3f $wire] fF for [format %.3f [dict get $::wire_caps $name]] fF"
      }
    }
  }
  if { [llength $wrong] } {
    error "port_timing: the point's slews or loads did not take: [join [lrange $wrong 0 9] {, }]"
  }
}

dict for {point setting} $points {
  apply_point $setting
  measure_ports $stream $point $groups $outputs
  puts "port_timing: $point measured, [expr { [clock seconds] - $started }] s"
}

# In shift mode scan_en is held at 1, which leaves it no arc. Its setup and
# hold at the scan flops and clock gates are measured with that case analysis
# taken off, and written as arcs of the shift models. No output is measured
# here, so the load stays and the extraction is not read again.
if { $source_kind eq "flat" && $mode eq "shift" } {
  unset_case_analysis $scan_enables
  dict for {point setting} $points {
    apply_point [lreplace $setting 2 2 $applied_load]
    measure_ports $stream $point {scan_en} {}
  }
  puts "port_timing: scan_en measured without its case analysis, [expr { [clock seconds] - $started }] s"
}

puts $stream "# end"
close $stream
file rename -force $out_file.partial $out_file
puts "port_timing: [llength $port_list] ports, $source_kind, $mode, $corner, in $out_file"
