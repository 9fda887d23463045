# Functional mode

set clk_period 1111
set ring_clk_period 8000
source constraints/clocks.sdc

# Functional mode holds the scan muxes and clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/crossings.sdc
