# Hand-off views loaded as a chip loads them (flow/views_load.tcl)

HANDOFF_VIEWS ?= build/views
HANDOFF_OUT ?= build/handoff
HANDOFF_KIT ?= build/kit/asap7
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_CORNERS := SS TT FF

HANDOFF_ENV = HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_OUT=$(HANDOFF_OUT)
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -exit -no_splash
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_splash -exit
HANDOFF_VIEW_FILES = $(addprefix $(HANDOFF_VIEWS)/,brezice_gdr.lef brezice_gdr.v brezice_gdr.spef constraints/func.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),brezice_gdr_$(corner).lib)) $(wildcard $(HANDOFF_VIEWS)/constraints/*.sdc)

.PHONY: handoff-views handoff-inputs

handoff-inputs:
	@for file in $(HANDOFF_VIEW_FILES) $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef; do \
	  test -s $$file || { echo "handoff: $$file is missing (make views, make kit)"; exit 1; }; done

# Block placed in a small top, pins checked, top nets routed globally
$(HANDOFF_OUT)/views_top.def: flow/views_load.tcl $(HANDOFF_VIEW_FILES) | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	rm -f $@
	$(HANDOFF_ENV) HANDOFF_STEP=load $(HANDOFF_OPENROAD) flow/views_load.tcl 2>&1 | tee $(HANDOFF_OUT)/views_load.log

# Port figures, one corner and one source a session
$(HANDOFF_OUT)/port_timing_%_model.tsv: $(HANDOFF_OUT)/views_top.def flow/views_load.tcl
	$(HANDOFF_ENV) HANDOFF_STEP=timing HANDOFF_CORNER=$* HANDOFF_SOURCE=model $(HANDOFF_STA) flow/views_load.tcl \
		> $(HANDOFF_OUT)/timing_$*_model.log 2>&1 || { tail -5 $(HANDOFF_OUT)/timing_$*_model.log; exit 1; }

$(HANDOFF_OUT)/port_timing_%_flat.tsv: flow/views_load.tcl $(HANDOFF_VIEW_FILES) | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_ENV) HANDOFF_STEP=timing HANDOFF_CORNER=$* HANDOFF_SOURCE=flat $(HANDOFF_STA) flow/views_load.tcl \
		> $(HANDOFF_OUT)/timing_$*_flat.log 2>&1 || { tail -5 $(HANDOFF_OUT)/timing_$*_flat.log; exit 1; }

$(HANDOFF_OUT)/port_timing.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/port_timing_$(corner)_model.tsv \
		$(HANDOFF_OUT)/port_timing_$(corner)_flat.tsv)
	$(HANDOFF_ENV) HANDOFF_STEP=table $(HANDOFF_STA) flow/views_load.tcl

handoff-views: $(HANDOFF_OUT)/port_timing.txt
