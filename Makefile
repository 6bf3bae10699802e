# Bernau-DUC: top-level make file. Each area adds its own targets in mk/.

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all ci unit signoff signoff-1.1 signoff-1.0 help
all: ci

include $(sort $(wildcard mk/*.mk))

# Unit tests of each area; release 2.0's ring and scheduler tests replace
# release 1.x's scheduler test, which ci-eco's release keeps in its bench
unit: fft-unit ctrl-unit datapath-unit duc2-rtl-ring duc2-rtl-sched duc2-launch-probe duc2-launch-probe-bad

# What CI runs on every landing. Release 2.0's flow through placement is the
# longest lane and keeps only two or three cores busy, so the unit tests and
# the function checks run beside it at a lower priority. Once the block is
# placed, the flow's own checks and the early sign-off run side by side.
# Release 1.1's lane checks its patched RTL.
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES ?= $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))
CI_LOGS := $(BUILD)/ci

.PHONY: ci-lanes ci-placed ci-flow-checks ci-early ci-function ci-unit ci-eco

ci:
	$(MAKE) --no-print-directory -j $(CI_CORES) --keep-going --output-sync=target ci-lanes

# The placement lane comes first, so that the unit tests' many small jobs
# cannot hold it back.
ci-lanes: ci-flow-checks ci-early ci-function ci-unit ci-eco

# The ORFS steps are goals of one make call and must run in order, so the
# flow's own make is held to one job, without output sync, and its log is
# printed when it ends.
ci-placed:
	mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory -j1 -Onone duc2-placed FLOW_CORES=$(CI_FLOW_CORES) > $(CI_LOGS)/placement.log 2>&1; \
	  status=$$?; cat $(CI_LOGS)/placement.log; exit $$status

# On the placed database, ci-place runs only its checks.
ci-flow-checks: ci-placed
	$(MAKE) --no-print-directory -j1 -Onone duc2-ci-place FLOW_CORES=$(CI_FLOW_CORES) > $(CI_LOGS)/place_checks.log 2>&1; \
	  status=$$?; cat $(CI_LOGS)/place_checks.log; exit $$status

ci-early: ci-placed
	$(SIGNOFF) run signoff/duc2.toml --early $(DUC2_PLACED_ODB) -j $(CI_CORES) --out $(BUILD)/signoff/ci-duc2-early

ci-function:
	nice -n 10 $(SIGNOFF) run signoff/duc2.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci-function

ci-unit:
	nice -n 10 $(MAKE) --no-print-directory unit

# Release 1.1's patched RTL: the control and scheduler unit tests and the
# testbench
ci-eco:
	nice -n 10 $(MAKE) --no-print-directory eco-unit sched-unit
	nice -n 10 $(SIGNOFF) run signoff/duc_eco.toml --only lock,design,bench -j $(CI_CORES) --out $(BUILD)/signoff/ci-eco

# Every step of a sign-off runs even when one before it failed, and the
# target fails at the end. The hand-off views come first, since sign-off
# compares them with the committed ones. Sign-off runs eight checks at a
# time, which keeps its largest ones (drc, lvs, gate simulation) inside the
# machine's memory.
OWN_CHECKS := clock-report scan-shift reset-x clock-switch-sim shift-timing layout-checks handoff-check
SIGNOFF_JOBS ?= 8

# signoff_steps: configuration, output folder, make variables of the checks
define signoff_steps
	@failed=""; \
	$(MAKE) --no-print-directory handoff $(3) || failed="$$failed handoff"; \
	$(call signoff_checks,$(1),$(2),$(3),$(OWN_CHECKS))
endef

# signoff_checks: the same without the views, and the checks as a fourth
define signoff_checks
$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) --record --out $(2) || failed="$$failed signoff"; \
	for check in $(4); do $(MAKE) --no-print-directory $$check $(3) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
endef

# Release 2.0: its flow from synthesis to GDS, its hand-off views, its
# sign-off and the own checks on its final database, the views' read-back
# among them.
signoff: duc2-final
	$(MAKE) --no-print-directory duc2-power-sources $(DUC2_FLOW_VARS)
	@failed=""; \
	$(MAKE) --no-print-directory duc2-handoff HANDOFF_DEPENDS= || failed="$$failed duc2-handoff"; \
	$(call signoff_checks,signoff/duc2.toml,$(BUILD)/signoff/duc2,$(DUC2_CHECK_VARS),$(DUC2_OWN_CHECKS) duc2-handoff-check)

# Release 1.1, as released: release 1.0's database rebuilt to GDS from a clean
# checkout, the ECO of release 1.1 on it (mk/release_eco.mk), and the ECO's
# sign-off and own checks on its final database. The checks read the ECO's
# variant and its extra constraints.
ECO_CHECK_VARS = FLOW_RESULTS=$(ECO_RESULTS) FINAL_GDS=$(ECO_FINAL_GDS) HANDOFF_DEPENDS= \
	HANDOFF_OUT=$(BUILD)/handoff_eco HANDOFF_VIEWS=eco/views EXTRA_SDC=eco/switches.sdc \
	LAYOUT_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb OWN_CHECK_DIR=$(BUILD)/own_checks_eco \
	CLOCK_OUT=$(BUILD)/own/clock_eco CLOCK_SWITCH_BUILD=$(BUILD)/clock_switch_eco

signoff-1.1: final eco-final
	FLOW_RESULTS=$(ECO_RESULTS) POWER_ODB=$(ECO_FINAL_ODB) $(OPENROAD_RUN) scripts/power_sources.tcl
	$(call signoff_steps,signoff/duc_eco.toml,$(BUILD)/signoff/duc_eco,$(ECO_CHECK_VARS))

# Release 1.0 alone: its sign-off, views and own checks on its own database
signoff-1.0: final
	FLOW_RESULTS=$(FLOW_RESULTS) POWER_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/power_sources.tcl
	$(call signoff_steps,signoff/duc.toml -D variant=$(FLOW_VARIANT),$(BUILD)/signoff/duc,)

help:
	@echo "make ci        unit tests, signoff lock/design/bench, release 2.0's flow to placement, early sign-off"
	@echo "make model     schedule model and Murphi model (outside CI)"
	@echo "make signoff   release 2.0 built to GDS, its sign-off and own checks (hours)"
	@echo "make signoff-1.1  release 1.0 rebuilt to GDS, the release 1.1 ECO on it, its sign-off and own checks (hours)"
	@echo "make signoff-1.0  release 1.0's own sign-off and checks on its database"
	@echo "make handoff   GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC"
