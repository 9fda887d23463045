# Clock insertion delay, spread and slew at the register clock pins, one corner a session
# openroad -exit -no_splash flow/report_clocks.tcl, with CLOCKS_ODB, CLOCKS_SPEF and CLOCKS_CORNER (SS, TT or FF)

set corner $::env(CLOCKS_CORNER)
source flow/corner_libs.tcl
read_db $::env(CLOCKS_ODB)
read_spef $::env(CLOCKS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source constraints/derates.sdc
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  set count 0
  set sum 0.0
  set earliest 1e9
  set latest -1e9
  set slew 0.0
  set slew_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock } {
      continue
    }
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    incr count
    set sum [expr { $sum + $arrival }]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
    set pin_slew [get_property $pin slew_max]
    if { $pin_slew > $slew } {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  if { $count == 0 } {
    error "report_clocks: no register clock pin on $clock"
  }
  puts [format "CLOCKS %s %s registers %d mean %.1f ps earliest %.1f ps latest %.1f ps spread %.1f ps worst slew %.1f ps at %s" \
    $corner $clock $count [expr { $sum / $count }] $earliest $latest [expr { $latest - $earliest }] $slew $slew_pin]
}

# Sinks other than buffers on branch nets of the tree (nets that also drive
# buffers): distance from the driver and slew, for the branch sink limit of
# the clock tree stage
source flow/hooks/clock_procs.tcl
set branch_sinks 0
foreach net [[ord::get_db_block] getNets] {
  foreach entry [lindex [branch_net_sinks $net] 2] {
    lassign $entry iterm distance
    set pin [iterm_name $iterm]
    puts [format "BRANCH %s net %s buffers %d distance %.1f um slew %.1f ps %s" $corner [$net getName] \
      [llength [lindex [branch_net_sinks $net] 1]] $distance [get_property [get_pins $pin] slew_max] \
      [[[$iterm getInst] getMaster] getName]]
    incr branch_sinks
  }
}
puts "BRANCH $corner sinks on branch nets: $branch_sinks"
