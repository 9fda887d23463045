# Variant compact: the same netlist in a 3:2 outline of at most 24,284 um2
# die area (80% of the base's), read last by flow/config.mk

# Core 186.408 x 122.850 um (3,452 sites by 455 rows), die 190.728 x 127.170 um
# (24,254.9 um2). The cells and macros of RTL freeze fill 68% of it.
export BREZICE_CORE_UM     = 186.408 122.850
export BREZICE_UTILIZATION = 68

# The bank row of the base cannot fit: the eight window banks stand as a
# block of two rows of four in the north-east corner, under the fetch pins,
# and the flag maps and collocated store in the south-west corner
export BREZICE_ARRANGEMENT = bank_block
export BREZICE_BANK_CORNER = ne
export BREZICE_CHANNEL_UM  = 7.0
export BREZICE_MAP_CHANNEL_UM = 5.0

# The lowest pin of a north bank lies on its bottom edge. With the rows
# abutted, its wire stood closer than the M4 spacing to the south bank's
# obstruction, 4 violations that 64 router passes kept (compact-r1).
export BREZICE_ROW_GAP_UM = 0.96

# The logic fills 47% of the room outside the macros at global placement
export PLACE_DENSITY = 0.65

# No M2-M4 global routing along the bank block's south edge, in global route
# and in the ECO round of the detailed-route stage
export PRE_GLOBAL_ROUTE_TCL = flow/hooks/compact_grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = flow/hooks/compact_bank_edge.tcl
