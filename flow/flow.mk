# Implementation flow: kit copy, synthesis, floorplan and placement through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# OpenROAD's thread count shapes the detailed route, so a stage's stamp
# holds it. The committed layouts were routed with 12 threads, the default.
# Even at one count the route need not repeat: final-r12 and final-r13, clean
# runs of the same inputs at 12 threads, routed differently from the same
# global route. FLOW_CPUS only sets the cores that the threads run on.
FLOW_CORES ?= 12
FLOW_CPUS ?= 0-11

# VARIANT names the layout: base (release 1.1's floorplan) or compact (the
# derivative outline). Each has its own results, logs and stamps under
# build/flow (ORFS's FLOW_VARIANT) and flow/variants/VARIANT.mk holds what its
# floorplan changes; the kit copy is shared.
VARIANT ?= base
VARIANT_SETTINGS := $(wildcard flow/variants/$(VARIANT).mk)
ifeq ($(VARIANT),base)
VARIANT_SUFFIX :=
else
VARIANT_SUFFIX := -$(VARIANT)
ifeq ($(VARIANT_SETTINGS),)
$(error flow: no flow/variants/$(VARIANT).mk for VARIANT=$(VARIANT))
endif
endif

FLOW_WORK := build/flow
KIT_DIR := build/kit/asap7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/brezice_gdr/$(VARIANT)
ifeq ($(VARIANT),base)
FLOW_STAMPS := $(FLOW_WORK)/stamps
else
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(VARIANT)
endif
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.json

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. Scan flops are barred only while synthesis maps.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DONT_USE_SYNTH := $(DONT_USE_BASE) SDF*

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifneq ($(VERILOG_FILES),)
RTL_FILES := $(VERILOG_FILES)
endif

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) VERILOG_FILES="$(RTL_FILES)"

# Stage inputs, compared by content
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk $(VARIANT_SETTINGS) flow/synth.tcl $(wildcard constraints/*.sdc) $(KIT_DIR)/.kit_manifest.json
FLOW_COMMON = flow/config.mk $(VARIANT_SETTINGS) flow/stage_setup.tcl flow/hooks/checks.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl flow/scan_procs.tcl \
	$(wildcard flow/hooks/floorplan_*.tcl) flow/hooks/macro_place.tcl flow/hooks/pdn_post.tcl
PLACE_INPUTS = $(FLOORPLAN_ODB) $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_procs.tcl flow/hooks/io_place_pre.tcl \
	flow/hooks/global_place_post.tcl flow/hooks/detail_place_post.tcl
CTS_INPUTS = $(PLACED_ODB) $(FLOW_COMMON) flow/backend.mk flow/hooks/cts_pre.tcl flow/hooks/cts_post.tcl flow/scan_reorder.tcl flow/scan_procs.tcl \
	flow/hooks/clock_procs.tcl
VARIANT_FINAL_HOOKS := $(wildcard flow/hooks/$(VARIANT)_final_*.tcl)
VARIANT_HOOKS := $(filter-out $(VARIANT_FINAL_HOOKS),$(wildcard flow/hooks/$(VARIANT)_*.tcl))
GRT_INPUTS = $(CTS_ODB) $(FLOW_COMMON) flow/route.mk flow/hooks/clock_procs.tcl $(wildcard flow/hooks/grt_*.tcl) $(VARIANT_HOOKS)
ROUTE_INPUTS = $(GRT_ODB) $(FLOW_COMMON) flow/route.mk flow/eco_extract.tcl flow/hooks/clock_procs.tcl $(wildcard flow/hooks/drt_*.tcl) \
	$(VARIANT_HOOKS)
FINAL_INPUTS = $(ROUTED_ODB) $(FLOW_COMMON) flow/finish.mk flow/hooks/clock_procs.tcl $(wildcard flow/hooks/final_*.tcl) \
	$(VARIANT_FINAL_HOOKS)

define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(FLOW_CORES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: kit synth floorplan place global-place cts global-route route final views bump-sources ci-flow flow-check congestion-image \
	flow-check-mismatch check-withdrawn flow-image routed-image FORCE
FORCE:

kit:
	$(PYTHON) flow/setup_kit.py --target $(KIT_DIR)

$(KIT_DIR)/.kit_manifest.json: kit

# Synthesis
$(FLOW_STAMPS)/synth.sum: $(KIT_DIR)/.kit_manifest.json FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: design.json lists no RTL files"; exit 1; }
	$(call refresh_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	touch $@

synth: $(SYNTH_NETLIST)

# Floorplan, macros, taps, grid and scan flops
$(FLOW_STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

floorplan: $(FLOORPLAN_ODB)

# Placement, with the scan chains stitched after global placement
$(FLOW_STAMPS)/place.sum: $(FLOORPLAN_ODB) FORCE
	$(call refresh_stamp,$(PLACE_INPUTS))

$(GLOBAL_PLACED_ODB): $(FLOW_STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_ODB): $(GLOBAL_PLACED_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

global-place: $(GLOBAL_PLACED_ODB)
place: $(PLACED_ODB)

# Clock tree, with the SRAM clocks hung on the register tree and repair at both corners
$(FLOW_STAMPS)/cts.sum: $(PLACED_ODB) FORCE
	$(call refresh_stamp,$(CTS_INPUTS))

$(CTS_ODB): $(FLOW_STAMPS)/cts.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-cts

cts: $(CTS_ODB)

# Global route with repair, then detailed route and fill cells
$(FLOW_STAMPS)/grt.sum: $(CTS_ODB) FORCE
	$(call refresh_stamp,$(GRT_INPUTS))

$(GRT_ODB): $(FLOW_STAMPS)/grt.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-5_1_grt

$(FLOW_STAMPS)/route.sum: $(GRT_ODB) FORCE
	$(call refresh_stamp,$(ROUTE_INPUTS))

$(ROUTED_ODB): $(FLOW_STAMPS)/route.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

global-route: $(GRT_ODB)
route: $(ROUTED_ODB)

# Metal fill, final report with extraction at each corner, and the GDS
$(FLOW_STAMPS)/final.sum: $(ROUTED_ODB) FORCE
	$(call refresh_stamp,$(FINAL_INPUTS))

# A variant's ECO on its routed layout, flow/hooks/VARIANT_final_pre.tcl,
# runs in the final report's session before 6_final.odb is written
$(FINAL_ODB): $(FLOW_STAMPS)/final.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(if $(VARIANT_FINAL_HOOKS),PRE_FINAL_REPORT_TCL=$(VARIANT_FINAL_HOOKS)) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-gds

final: $(FINAL_GDS)

include flow/views.mk

# Bump feed points of the drop run, from the final M9 straps
bump-sources: $(FINAL_ODB)
	openroad -python -exit -no_splash flow/bump_sources.py --odb $(FINAL_ODB) --config signoff/variants/$(VARIANT).toml

# The sign-off target of the top Makefile judges the flow's final layout,
# which holds the ECO round of the routing stage (flow/hooks/drt_post.tcl)
signoff: $(FINAL_GDS) bump-sources views

# Checks of the placed design
# Withdrawn macro: the placed stage in CI, the final views otherwise
WITHDRAWN_STAGE ?= final
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py --stage $(WITHDRAWN_STAGE) $(SYNTH_NETLIST) $(FLOW_RESULTS)

flow-check: $(GLOBAL_PLACED_ODB)
	openroad -python -exit -no_splash scripts/check_floorplan.py \
		--odb $(GLOBAL_PLACED_ODB) --synth-odb $(FLOW_RESULTS)/1_synth.odb \
		--plan $(FLOW_RESULTS)/floorplan_plan.json --chains $(SCAN_CHAINS) --config flow/config.mk \
		$(if $(VARIANT_SETTINGS),--variant $(VARIANT_SETTINGS))

# The compact floorplan held to the base's settings alone must fail, on the
# utilization and the bank row, and for no other reason
flow-check-mismatch:
	bash tests/floorplan/check_mismatch.sh $(FLOW_WORK)/results/asap7/brezice_gdr/compact

# Both floorplans through global placement and their checks, the compact one
# beside the base and logged apart; the flow stages of either use a core or
# two, so both share the flow's cores unless CI_COMPACT_CPUS gives it its own
CI_COMPACT_CPUS ?= $(FLOW_CPUS)
ci_variant = $(MAKE) VARIANT=$(1) FLOW_CPUS=$(2) global-place && \
	$(MAKE) VARIANT=$(1) FLOW_CPUS=$(2) flow-check && \
	$(MAKE) VARIANT=$(1) FLOW_CPUS=$(2) check-withdrawn WITHDRAWN_STAGE=placed

ci-flow: kit
	mkdir -p build
	rm -f build/ci-flow-compact.log build/ci-flow-compact.status
	+{ { $(call ci_variant,compact,$(CI_COMPACT_CPUS)); } > build/ci-flow-compact.log 2>&1; \
	  echo $$? > build/ci-flow-compact.status; } & \
	status=0; \
	{ $(call ci_variant,base,$(FLOW_CPUS)); } || status=1; \
	wait; \
	cat build/ci-flow-compact.log; \
	test "$$(cat build/ci-flow-compact.status)" = 0 && test $$status = 0
	$(MAKE) flow-check-mismatch

flow-image: $(PLACED_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" RUN_SCRIPT=flow/layout_image.tcl run

# The routed picture for runs/ is scaled to 1200 pixels wide and 64 colours
routed-image: $(FINAL_ODB)
	IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(FLOW_WORK)/brezice_gdr$(VARIANT_SUFFIX)_routed.png \
		$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" RUN_SCRIPT=flow/layout_image.tcl run
	convert $(FLOW_WORK)/brezice_gdr$(VARIANT_SUFFIX)_routed.png -resize 1200x -colors 64 $(FLOW_WORK)/brezice_gdr$(VARIANT_SUFFIX)_routed_small.png

# Congestion map of the global route, routed again from 5_1_grt.odb
congestion-image: $(GRT_ODB)
	IMAGE_ODB=$(GRT_ODB) IMAGE_PNG=$(FLOW_WORK)/brezice_gdr$(VARIANT_SUFFIX)_congestion.png \
		$(ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" RUN_SCRIPT=flow/congestion_image.tcl run
