# Hand-off views loaded as a chip loads them (flow/views_load.tcl), and the
# late and early models of each mode and corner compared with the flat
# timing (flow/port_timing.tcl, flow/compare_models.py)

HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_OUT ?= build/handoff$(VARIANT_SUFFIX)
HANDOFF_KIT ?= build/kit/asap7
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_FLAT = $(HANDOFF_VIEWS)/characterisation

HANDOFF_ENV = HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_OUT=$(HANDOFF_OUT)
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -exit -no_splash
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_splash -exit
HANDOFF_CASES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEW_FILES = $(addprefix $(HANDOFF_VIEWS)/,brezice_gdr.lef brezice_gdr.v brezice_gdr.spef constraints/func.sdc \
	$(foreach case,$(HANDOFF_CASES),brezice_gdr_$(case)_late.lib brezice_gdr_$(case)_early.lib characterisation/flat_$(case).tsv))

# The model session of one mode and corner, at the table points and the
# middles: $(1) mode, $(2) corner, $(3) late model, $(4) output TSV
handoff_model = PT_SOURCE=model PT_MODE=$(1) PT_CORNER=$(2) PT_VIEWS=$(HANDOFF_VIEWS) PT_KIT=$(HANDOFF_KIT) \
	PT_OUT=$(4) PT_SLEWS="$(MODEL_SLEWS)" PT_LOADS="$(MODEL_LOADS)" \
	PT_FLAT=$(HANDOFF_FLAT)/flat_$(1)_$(2).tsv PT_LATE=$(3) PT_EARLY=$(HANDOFF_VIEWS)/brezice_gdr_$(1)_$(2)_early.lib \
	$(HANDOFF_STA) flow/port_timing.tcl

.PHONY: handoff-views handoff-inputs check-model-optimistic check-input-transition check-model-limits

handoff-inputs:
	@for file in $(HANDOFF_VIEW_FILES) $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef; do \
	  test -s $$file || { echo "handoff: $$file is missing (make views, make kit)"; exit 1; }; done

# Block placed in a small top, pins checked, top nets routed globally
$(HANDOFF_OUT)/views_top.def: flow/views_load.tcl $(HANDOFF_VIEW_FILES) | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	rm -f $@
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/views_load.tcl 2>&1 | tee $(HANDOFF_OUT)/views_load.log
	test -s $@

# Port figures of the models, one mode and corner a session
$(HANDOFF_OUT)/model_%.tsv: flow/port_timing.tcl $(HANDOFF_VIEW_FILES) | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	rm -f $@
	$(call handoff_model,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF_VIEWS)/brezice_gdr_$*_late.lib,$@) \
		> $(HANDOFF_OUT)/model_$*.log 2>&1 || true
	test -s $@ || { tail -5 $(HANDOFF_OUT)/model_$*.log; exit 1; }

$(HANDOFF_OUT)/port_timing.txt: flow/compare_models.py $(foreach case,$(HANDOFF_CASES),$(HANDOFF_OUT)/model_$(case).tsv)
	$(PYTHON) flow/compare_models.py --flat-dir $(HANDOFF_FLAT) --model-dir $(HANDOFF_OUT) --report $@.partial \
		--modes $(MODEL_MODES) --corners $(MODEL_CORNERS)
	mv $@.partial $@

# The comparison must fail a model that is optimistic: the first setup
# table of the func SS late model made 10 ps smaller
HANDOFF_FAULT = $(HANDOFF_OUT)/optimistic
check-model-optimistic: | handoff-inputs
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	$(PYTHON) tests/handoff/shrink_setup.py $(HANDOFF_VIEWS)/brezice_gdr_func_SS_late.lib \
		$(HANDOFF_FAULT)/brezice_gdr_func_SS_late.lib 10
	$(call handoff_model,func,SS,$(HANDOFF_FAULT)/brezice_gdr_func_SS_late.lib,$(HANDOFF_FAULT)/model_func_SS.tsv) \
		> $(HANDOFF_FAULT)/model_func_SS.log 2>&1 || true
	test -s $(HANDOFF_FAULT)/model_func_SS.tsv || { tail -5 $(HANDOFF_FAULT)/model_func_SS.log; exit 1; }
	if $(PYTHON) flow/compare_models.py --flat-dir $(HANDOFF_FLAT) --model-dir $(HANDOFF_FAULT) --modes func --corners SS \
		--report $(HANDOFF_FAULT)/port_timing.txt > $(HANDOFF_FAULT)/compare.log 2>&1; then \
	  echo "check-model-optimistic: FAIL, the comparison passed a model with a setup table 10 ps smaller"; exit 1; fi
	for place in "table point" middle; do \
	  grep -q "optimistic against flat .*($$place," $(HANDOFF_FAULT)/compare.log || \
	    { echo "check-model-optimistic: FAIL, no optimistic arc found at a $$place"; tail -5 $(HANDOFF_FAULT)/compare.log; exit 1; }; \
	  grep -m2 "optimistic against flat .*($$place," $(HANDOFF_FAULT)/compare.log; \
	done
	@echo "check-model-optimistic: PASS, the comparison fails a model with one setup table 10 ps smaller, at table points and middles"

# set_input_transition sets a port's slew, and set_drive 0 holds it at 0
check-input-transition: | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_ENV) $(HANDOFF_STA) tests/handoff/input_transition.tcl 2>&1 | grep -v "^Warning 1212" \
		| tee $(HANDOFF_OUT)/input_transition.log
	grep -q "^input_transition: PASS" $(HANDOFF_OUT)/input_transition.log

# A chip's timing run flags a load or a slew beyond the models' tables
check-model-limits: | handoff-inputs
	mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_ENV) $(HANDOFF_STA) tests/handoff/model_limits.tcl 2>&1 | tee $(HANDOFF_OUT)/model_limits.log
	grep -q "^model_limits: PASS" $(HANDOFF_OUT)/model_limits.log

handoff-views: $(HANDOFF_OUT)/views_top.def $(HANDOFF_OUT)/port_timing.txt check-model-optimistic \
	check-input-transition check-model-limits

# Pin, supply, reset and scan tables of the integration notes, from the
# final layout
.PHONY: handoff-tables
handoff-tables:
	test -s $(FINAL_ODB) || { echo "handoff-tables: $(FINAL_ODB) is missing (make final)"; exit 1; }
	mkdir -p $(HANDOFF_OUT)
	REPORT_ODB=$(FINAL_ODB) REPORT_CHAINS=$(FLOW_RESULTS)/scan_chains_cts.json REPORT_OUT=$(HANDOFF_OUT)/handoff_tables.txt \
		$(HANDOFF_OPENROAD) flow/report_handoff.tcl
	cat $(HANDOFF_OUT)/handoff_tables.txt
