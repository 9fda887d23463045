# Brezice-GDR build, check and hand-off targets

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/brezice_gdr.toml

.PHONY: ci check-function check-unit check-crossing check-fourstate cases model signoff signoff-early drop-maps clean

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

# test vectors from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# function checks of the sign-off command
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function

check-unit:
	bash tests/unit/run_unit.sh

check-crossing:
	bash tests/crossing/run_status_crossing.sh

check-fourstate:
	bash tests/fourstate/run_fourstate.sh

# constraints and taps of the globally placed database
signoff-early: global-place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(GLOBAL_PLACED_ODB) --out build/signoff-early

# the CI entry point: function checks of the sign-off command beside the flow through
# global placement of the base and the compact floorplan, each with its own checks, and
# the compact one against the base's settings; then the early sign-off run on the base
ci:
	mkdir -p build
	$(MAKE) check-unit
	$(MAKE) check-crossing
	$(MAKE) check-fourstate
	{ $(MAKE) check-function > build/ci-function.log 2>&1; echo $$? > build/ci-function.status; } & \
	$(MAKE) ci-flow; \
	wait
	cat build/ci-function.log
	test "$$(cat build/ci-function.status)" = 0
	$(MAKE) signoff-early

# the whole sign-off run beside the own checks, then the drop maps; every part
# runs, and the target fails if any failed. SIGNOFF_FLAGS=--record records it.
# A variant other than base runs under the sign-off name brezice_gdr-VARIANT,
# with its own files, feed points and goals in signoff/variants/VARIANT.toml
SIGNOFF_OUT := build/signoff/brezice_gdr$(VARIANT_SUFFIX)
SIGNOFF_VARS := $(if $(VARIANT_SUFFIX),-D variant=$(VARIANT) -D suffix=$(VARIANT_SUFFIX))
SIGNOFF_FLAGS ?=
signoff:
	mkdir -p build/logs
	status=0; \
	{ signoff run $(CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    > build/logs/signoff$(VARIANT_SUFFIX).log 2>&1; \
	  echo $$? > build/logs/signoff$(VARIANT_SUFFIX).status; } & \
	$(MAKE) own-checks > build/logs/own-checks$(VARIANT_SUFFIX).log 2>&1 || status=1; \
	wait; \
	cat build/logs/signoff$(VARIANT_SUFFIX).log build/logs/own-checks$(VARIANT_SUFFIX).log; \
	test "$$(cat build/logs/signoff$(VARIANT_SUFFIX).status)" = 0 || status=1; \
	$(MAKE) drop-maps || status=1; \
	exit $$status

# drop map of each rail from the sign-off run's IR figures (TT, 0.7 V)
drop-maps:
	$(PYTHON) scripts/drop_map.py $(SIGNOFF_OUT)/ir VDD 0.7 build/drop$(VARIANT_SUFFIX)/drop_VDD.png
	$(PYTHON) scripts/drop_map.py $(SIGNOFF_OUT)/ir VSS 0.7 build/drop$(VARIANT_SUFFIX)/drop_VSS.png --ground

clean:
	rm -rf build/*
