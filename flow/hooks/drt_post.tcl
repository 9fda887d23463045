# ECO round on the routed wires, in the routing session
#
# Setup and hold are repaired on extracted wires and the new cells are routed by the
# router that routed the rest, as the flow does after inserting antenna
# diodes: a second detailed_route in the same session routes only the nets
# that changed. A router started afresh on a routed database took every net
# as its own (eco-r1). Fill cells come after this step, so no site is held.

source flow/hooks/clock_procs.tcl

set block [ord::get_db_block]
set ::eco_report $::env(REPORTS_DIR)/5_2_eco.rpt
close [open $::eco_report w]

# Margin over OpenRCX, for the difference to sign-off's own extraction
# (1.8 ps on the worst hold path of final-r2)
set ::eco_hold_margin 5

# Setup margin over OpenRCX. On the one path near a miss, fetch_valid into
# the enable of clock gate _76391_, OpenRCX read -5.3 ps where sign-off read
# +0.5 ps (final-r7), and -7.2 ps where sign-off read -2.9 ps (release-r1):
# a gap of 4 to 6 ps, and 3 ps of spread between two detailed routes of the
# same placement. 20 ps covers both with room; in both runs no other
# endpoint lay within 20 ps of a miss, the next at +38.6 ps.
set ::eco_setup_margin 20

# extract_parasitics drops the router's patches, so it runs on a copy
proc eco_extract { name } {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  orfs_write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/eco_extract.tcl \
    > $::env(LOG_DIR)/5_2_eco_$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $odb
}

proc eco_figures { label } {
  set ends 0
  foreach path [find_timing_paths -path_delay min -slack_max $::eco_hold_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    incr ends
  }
  set out [open $::eco_report a]
  puts $out [format "%-7s setup WNS %7.1f ps  hold WNS %7.1f ps  hold endpoints under %d ps: %d  slew violations: %d" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    $::eco_hold_margin $ends [sta::max_slew_violation_count]]
  close $out
}

eco_extract 5_2_eco_before
eco_figures before
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_2_eco_before_hold.rpt

# Cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and load first, since the clean run of commit a39a094 (final-r3) left
# 10 pins of the scan enable tree over the slew limit on extracted wires,
# then hold. The routing session has not read the flow's cell restrictions.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
# Setup by resizing and Vt swap only: no new buffers, clones or pin swaps on
# the routed database. On release-r1's routed database this swapped one
# inverter to SLVT (_74691_) and gave +22.9 ps at SS in the flow's figures.
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -verbose
repair_timing -hold -hold_margin $::eco_hold_margin -verbose

# Only new and resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set out [open $::eco_report a]
puts $out "changes: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"
close $out

global_route -end_incremental
detailed_route {*}$::all_args

eco_extract 5_2_eco_after
eco_figures after
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_2_eco_after_hold.rpt
puts [exec cat $::eco_report]
