# Implementation constraints: functional clocks with scan_en left free, so the
# flow also repairs the shift paths

set clk_period 1111
set ring_clk_period 8000
source constraints/clocks.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
