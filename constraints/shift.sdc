# Scan shift mode

set clk_period 10000
set ring_clk_period 10000
source constraints/clocks.sdc

# Shift mode holds every scan mux on SI and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/crossings.sdc
