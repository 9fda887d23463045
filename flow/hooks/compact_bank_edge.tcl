# Global-route capacity under the bank block
#
# The gcell row that holds the south banks' bottom edge keeps a few M2 and M4
# tracks below that edge. Global route ran long repair nets along them, and
# their M3 via ends then stood closer to the bank's obstruction than M3
# spacing allows, which the ECO route could not clear (compact-r4). We take
# M2 to M4 capacity out of the gcell rows next to that edge, under each run
# of abutting banks and not in the channels between them. A region
# adjustment leaves the gcells on the border of its region as they were, so
# the region reaches 1 um beyond the edge on both sides (gcells are 0.57 um).
# The router keeps the list for the session: the detailed-route stage
# sources this file too, for the ECO round's incremental global route.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set banks {}
foreach inst [$block getInsts] {
  if { [string match {u_window_buffer.gen_bank*u_ram} [$inst getName]] } {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
if { [llength $banks] != 8 } {
  error "compact_bank_edge: found [llength $banks] window banks, not 8"
}
set edge [lindex [lsort -integer -index 1 $banks] 0 1]

# Runs of abutting south banks
set spans {}
foreach bank [lsort -integer -index 0 $banks] {
  lassign $bank left bottom right
  if { $bottom != $edge } {
    continue
  }
  if { [llength $spans] > 0 && [lindex $spans end 1] == $left } {
    lset spans end 1 $right
  } else {
    lappend spans [list $left $right]
  }
}

foreach span $spans {
  lassign $span left right
  set region [list [expr { double($left) / $dbu }] [expr { double($edge) / $dbu - 1.0 }] \
                [expr { double($right) / $dbu }] [expr { double($edge) / $dbu + 1.0 }]]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts "Bank edge: no M2-M4 global routing in $region"
}
