# Port register clock arrivals against the mean register arrival, one corner a session
# openroad -exit -no_splash flow/report_port_skew.tcl, with SKEW_ODB, SKEW_CORNER (SS, TT or FF),
# SKEW_PORTS (a sign-off timing audit.tsv, whose port_register lines name the port registers)
# and SKEW_SPEF (sign-off parasitics; without it, the flow's placement estimate)

set corner $::env(SKEW_CORNER)
source flow/corner_libs.tcl
read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(SKEW_SPEF)] } {
  read_spef $::env(SKEW_SPEF)
  set source "sign-off parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}

set ports {}
set file [open $::env(SKEW_PORTS)]
while { [gets $file line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] eq "port_register" } {
    dict set ports [string trim [lindex $fields 1]] 1
  }
}
close $file
if { [dict size $ports] == 0 } {
  error "report_port_skew: no port_register line in $::env(SKEW_PORTS)"
}

lassign [::clock_arrival::measure clk] name pins means
if { [dict size $means] != 1 } {
  error "report_port_skew: expected one corner, found [dict keys $means]"
}
set mean [expr { [lindex [dict values $means] 0] * 1e12 }]
set offsets {}
dict for {pin corners} $pins {
  set label [string map {\\ {}} [sta::get_full_name $pin]]
  if { [dict exists $ports $label] } {
    lappend offsets [list [expr { [lindex [dict values $corners] 0] * 1e12 - $mean }] $label]
  }
}
if { [llength $offsets] == 0 } {
  error "report_port_skew: no port register of $::env(SKEW_PORTS) is a register of clk"
}
set offsets [lsort -real -index 0 $offsets]
set over 0
foreach entry $offsets {
  if { abs([lindex $entry 0]) > 55.55 } {
    incr over
  }
}
puts [format "PORTSKEW %s %s registers %d mean %.1f ps port registers %d earliest %+.1f ps latest %+.1f ps over 55.6 ps %d" \
  $corner $source [dict size $pins] $mean [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] $over]
foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-4 end]] {
  puts [format "PORTSKEW   %+7.1f ps %s" {*}$entry]
}
