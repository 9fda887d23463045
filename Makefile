# Brezice-GDR build, check and hand-off targets

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/brezice_gdr.toml

.PHONY: ci check-function check-unit check-fourstate cases model signoff signoff-early clean

include flow/flow.mk

# test vectors from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# function checks of the sign-off command
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff-function

check-unit:
	bash tests/unit/run_unit.sh

check-fourstate:
	bash tests/fourstate/run_fourstate.sh

signoff-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff-early

# the CI entry point: function checks beside the flow through placement
ci:
	$(MAKE) check-unit
	$(MAKE) check-fourstate
	$(MAKE) check-function & function_pid=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	test $$flow_status -eq 0 -a $$function_status -eq 0
	$(MAKE) signoff-early

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
