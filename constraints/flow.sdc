# Implementation constraints: functional clocks with scan_en left free, so the
# flow also repairs the shift paths

set clk_period 1111
set ring_clk_period 8000
source constraints/clocks.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc

# scan_en is held at 0 in functional operation and at 1 through a shift; it
# changes only between shift and capture, under the 100 MHz scan shift clock
# of the specification, so its change is first sampled a shift period later.
# Sign-off holds it constant in both of its modes, and only this SDC times it.
# Timed at the core period it made the flow build a fast scan_en tree and
# left the flow's path delay group failing (final-r4, -21.9 ps at global
# route), so its paths are bounded by the 10 ns shift period instead. The
# bound is safe only because scan_en reaches nothing but scan flops' and
# clock gates' SE pins, whose value matters from the next edge on; the check
# check_scan_enable_loads (flow/hooks/checks.tcl) stops a stage otherwise.
# Hold on scan_en keeps the core clock's check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
