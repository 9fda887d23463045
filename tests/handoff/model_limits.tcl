# Slew and load limits of the late func model at SS in a chip's timing run

set views [file normalize $::env(HANDOFF_VIEWS)]
read_liberty $views/brezice_gdr_func_SS_late.lib
read_verilog [file dirname [info script]]/model_limits.v
link_design model_limits
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 0 -clock clk [get_ports fetch_valid]
set_output_delay 0 -clock clk [get_ports result_valid]

proc violators { check } {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [sta::redirect_string_end]
}

proc expect { label check pin reported } {
  set report [violators $check]
  if { [string match "*$pin *" $report] != $reported } {
    puts "model_limits: FAIL, $label: $pin [expr { $reported ? "is not" : "is" }] reported by\
      report_check_types -$check"
    puts $report
    exit 1
  }
  puts "model_limits: $label: $pin [expr { $reported ? "reported" : "not reported" }]"
}

set_load 30 [get_ports result_valid]
set_input_transition 75 [get_ports {clk fetch_valid}]
expect "load of 30 fF" max_capacitance block/result_valid 0
expect "slew of 75 ps" max_slew block/fetch_valid 0

set_load 40 [get_ports result_valid]
expect "load of 40 fF" max_capacitance block/result_valid 1

set_input_transition 100 [get_ports fetch_valid]
expect "slew of 100 ps" max_slew block/fetch_valid 1

puts "model_limits: PASS, the model's max_capacitance and max_transition flag loads and slews beyond its tables"
