# Own checks of the placed or final design: scan shift, four-state reset, idle power, Vt mix,
# and the hand-off views against flat timing
# DESIGN_DB names a database or netlist; empty means the newest of 6_final, 5_route, 4_cts and 3_place.

PYTHON ?= python3
DESIGN_DB ?=
OWN_CHECKS_DIR := build/own$(VARIANT_SUFFIX)

# The scripts find the variant's databases by it
export BREZICE_VARIANT := $(VARIANT)

.PHONY: check-scan check-idle-power check-vt own-checks

check-scan:
	$(PYTHON) scripts/check_scan.py $(DESIGN_DB) --build $(OWN_CHECKS_DIR)/scan

check-idle-power:
	$(PYTHON) scripts/check_power_idle.py $(DESIGN_DB) --build $(OWN_CHECKS_DIR)/power

check-vt:
	$(PYTHON) scripts/check_vt_mix.py $(DESIGN_DB)

# Every check runs, and the target fails if any of them failed. flow-check
# first brings global placement up to date, as in CI.
OWN_CHECKS ?= check-withdrawn flow-check check-fourstate check-vt check-scan check-idle-power handoff-views

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
