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

# What CI runs on every landing. The flow through placement is the longest
# lane and keeps only two or three cores busy, so the unit tests and the
# function checks run beside it at a lower priority. Once the block is placed,
# the flow's own checks and the early sign-off run side by side.
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES ?= $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))
CI_LOGS := $(BUILD)/ci

.PHONY: ci-lanes ci-placed ci-flow-checks ci-early ci-function ci-unit

ci:
	$(MAKE) --no-print-directory -j $(CI_CORES) --keep-going --output-sync=target ci-lanes

# The placement lane comes first, so that the unit tests' many small jobs
# cannot hold it back.
ci-lanes: ci-flow-checks ci-early ci-function ci-unit

# The ORFS steps are goals of one make call and must run in order, so the
# flow's own make is held to one job, without output sync, and its log is
# printed when it ends.
ci-placed:
	mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory -j1 -Onone $(PLACED_ODB) FLOW_CORES=$(CI_FLOW_CORES) > $(CI_LOGS)/placement.log 2>&1; \
	  status=$$?; cat $(CI_LOGS)/placement.log; exit $$status

# On the placed database, ci-place runs only its checks.
ci-flow-checks: ci-placed
	$(MAKE) --no-print-directory -j1 -Onone ci-place FLOW_CORES=$(CI_FLOW_CORES) > $(CI_LOGS)/place_checks.log 2>&1; \
	  status=$$?; cat $(CI_LOGS)/place_checks.log; exit $$status

ci-early: ci-placed
	$(SIGNOFF) run signoff/duc.toml --early $(PLACED_ODB) -j $(CI_CORES) --out $(BUILD)/signoff/ci-early

ci-function:
	nice -n 10 $(SIGNOFF) run signoff/duc.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci-function

ci-unit:
	nice -n 10 $(MAKE) --no-print-directory unit

# Full rebuild to GDS, the whole sign-off and the project's own checks. Every
# step runs even when one before it failed, and the target fails at the end.
OWN_CHECKS := clock-report scan-shift reset-x clock-switch-sim shift-timing layout-checks handoff-check

# The hand-off views come first, since sign-off compares them with the
# committed ones. Sign-off runs eight checks at a time, which keeps its
# largest ones (drc, lvs, gate simulation) inside the machine's memory.
SIGNOFF_JOBS ?= 8
signoff: final
	FLOW_RESULTS=$(FLOW_RESULTS) POWER_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/power_sources.tcl
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(SIGNOFF) run signoff/duc.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/duc || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

help:
	@echo "make ci        unit tests, signoff lock/design/bench, flow to global placement, early sign-off"
	@echo "make model     schedule model and Murphi model (outside CI)"
	@echo "make signoff   full rebuild to GDS, full sign-off and the project's own checks (hours)"
	@echo "make handoff   GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC"
