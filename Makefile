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
	$(SIGNOFF) run signoff/duc.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(BUILD)/signoff/ci-function
	$(MAKE) ci-place
	$(SIGNOFF) run signoff/duc.toml --early $(PLACED_ODB) -j $(CI_CORES) --out $(BUILD)/signoff/ci-early

help:
	@echo "make ci        unit tests, signoff lock/design/bench, flow to global placement, early sign-off"
	@echo "make model     schedule model and Murphi model (outside CI)"
	@echo "make signoff   full rebuild to GDS and full sign-off (hours)"
