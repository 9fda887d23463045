# Port budgets by interface, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

proc set_port_budget { arrival budget pattern } {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if { [llength $inputs] + [llength $outputs] == 0 } {
    error "no port matches $pattern"
  }
  if { [llength $inputs] } {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if { [llength $outputs] } {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# Core interfaces
set_port_budget $core_arrival 555 fetch_*
set_port_budget $core_arrival 445 cur_*
set_port_budget $core_arrival 500 seed_*
set_port_budget $core_arrival 445 result_*
set_port_budget $core_arrival 555 filter_*

# Configuration ring
set_port_budget $ring_arrival 4000 ring_in_*
set_port_budget $ring_arrival 4000 ring_out_*

# Scan ports take 30% of their clock's period in every mode
set core_scan_budget [expr { 0.3 * [get_property [get_clocks clk] period] }]
set ring_scan_budget [expr { 0.3 * [get_property [get_clocks ring_clk] period] }]
set_port_budget $core_arrival $core_scan_budget scan_*
set_port_budget $ring_arrival $ring_scan_budget ring_scan_*
