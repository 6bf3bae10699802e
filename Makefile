# Bernau-DUC: top-level make file. Each area adds its own targets in mk/.

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all ci unit signoff-quick signoff help
all: ci

include $(sort $(wildcard mk/*.mk))

# Unit tests of each area
unit: fft-unit sched-unit ctrl-unit datapath-unit

# What CI runs on every landing
CI_CORES ?= 12

ci: unit
	$(SIGNOFF) run signoff/duc.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci-function
	$(MAKE) ci-place
	$(SIGNOFF) run signoff/duc.toml --early $(PLACED_ODB) -j $(CI_CORES) --out $(BUILD)/signoff/ci-early

# Full rebuild to GDS, the whole sign-off and the project's own checks. Every
# step runs even when one before it failed, and the target fails at the end.
OWN_CHECKS := clock-report scan-shift reset-x clock-switch-sim shift-timing layout-checks

signoff: final
	FLOW_RESULTS=$(FLOW_RESULTS) POWER_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/power_sources.tcl
	@failed=""; \
	$(SIGNOFF) run signoff/duc.toml -j $(CI_CORES) --record --out $(BUILD)/signoff/duc || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

help:
	@echo "make ci        unit tests, signoff lock/design/bench, flow to global placement, early sign-off"
	@echo "make model     schedule model and Murphi model (outside CI)"
	@echo "make signoff   full rebuild to GDS, full sign-off and the project's own checks (hours)"
	@echo "make handoff   GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC"
