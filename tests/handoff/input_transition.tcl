# set_input_transition on one buffer and one flop, with and without set_drive 0

set kit [file normalize $::env(HANDOFF_KIT)]
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog [file dirname [info script]]/input_transition.v
link_design input_transition
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]

proc port_slew { name } {
  sta::worst_slack_cmd max
  set port [get_ports $name]
  return [list [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
}

proc expect_slew { label name expected } {
  set slews [port_slew $name]
  foreach slew $slews {
    if { abs($slew - $expected) > 0.001 } {
      puts "input_transition: FAIL, $label: $name has slews $slews ps, expected $expected ps"
      exit 1
    }
  }
  puts "input_transition: $label: $name at $expected ps"
}

set_input_transition 80 [get_ports data_in]
expect_slew "set_input_transition 80" data_in 80

set_drive 0 [get_ports data_in]
set_input_transition 80 [get_ports data_in]
expect_slew "set_drive 0, then set_input_transition 80" data_in 0

puts "input_transition: PASS, set_input_transition sets the port slew, and set_drive 0 holds it at 0"
