# Brezice-GDR on ASAP7, read by OpenROAD-flow-scripts (paths count from the repository root)

export DESIGN_NAME     = brezice_gdr
export DESIGN_NICKNAME = brezice_gdr
export PLATFORM        = asap7

# The run-time copy of the kit without fakeram7_256x256 (make kit)
export PLATFORM_DIR    = build/kit/asap7

# Design sources
PYTHON ?= python3
export VERILOG_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE        = constraints/flow.sdc
export BREZICE_SDC     = constraints/flow.sdc
export LAYER_PARASITICS_FILE = flow/stage_setup.tcl

# SRAM views, typical only, used at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is capped at 28% of
# the instances by the specification and is counted after synthesis and placement.
export ASAP7_USE_VT          = LVT RVT SLVT
export SYNTH_SCRIPT          = flow/synth.tcl
export SYNTH_HIERARCHICAL    = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export BREZICE_DFF_LIB       = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export BREZICE_ICG_CELL      = ICGx1_ASAP7_75t_L
export BREZICE_ICG_MIN_FLOPS = 4

# Adder and ABC settings, from the first full synthesis timed at the slow
# corner before placement: the stock FAx1/HAxp5 map with the quick ABC pass
# left 5 ps of slack, the empty map with only the speed script 152 ps. ABC's
# area script gained another 16 ps for 2.5 points more SLVT, which idle
# leakage does not pay for while the clock is met.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Floorplan
export BREZICE_UTILIZATION = 54
# The core outline of RTL freeze (die 212.922 x 142.560 um), from the netlist
# of the freeze at 54% and 3:2; later netlists keep it
export BREZICE_CORE_UM     = 208.602 138.240
export BREZICE_ASPECT      = 1.5
export BREZICE_CHANNEL_UM  = 5.0
export BREZICE_HALO_UM     = 1.0
export PRE_FLOORPLAN_TCL   = flow/hooks/floorplan_pre.tcl
export POST_FLOORPLAN_TCL  = flow/hooks/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = flow/hooks/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/hooks/pdn_post.tcl

# Routing layers: signals stay on M2 to M7, M8 and M9 carry only the grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY                 = 0.60
export PRE_IO_PLACEMENT_TCL          = flow/hooks/io_place_pre.tcl
export POST_GLOBAL_PLACE_TCL         = flow/hooks/global_place_post.tcl
export POST_DETAIL_PLACE_TCL         = flow/hooks/detail_place_post.tcl
export TNS_END_PERCENT               = 100

export SKIP_REPORT_METRICS = 0

# Clock tree, routing and finishing
include flow/backend.mk

# A derivative layout (make VARIANT=NAME, ORFS's FLOW_VARIANT) reads its own
# floorplan settings last; the base has none
ifneq ($(FLOW_VARIANT),base)
include flow/variants/$(FLOW_VARIANT).mk
endif
