# Checks of the final layout beyond sign-off: shift timing with scan_en free,
# and the floorplan targets on the routed block

OWN_CHECK_DIR := $(BUILD)/own_checks
OWN_CHECK_CORES ?= 4
OWN_CHECK_TIMEOUT ?= 3600
OWN_CHECK_RUN = timeout $(OWN_CHECK_TIMEOUT) openroad -no_splash -no_init -threads $(OWN_CHECK_CORES) -exit

SHIFT_ODB ?= $(FLOW_RESULTS)/6_final.odb
SHIFT_SPEF ?= $(wildcard $(basename $(SHIFT_ODB)).spef)
SHIFT_SDC ?= constraints/shift_free.sdc
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_FLOORPLAN_ODB ?= $(dir $(LAYOUT_ODB))2_floorplan.odb
LAYOUT_CHECK_TCL ?= scripts/check_layout.tcl
LAYOUT_PIN_ORDER ?= flow/pin_order.tsv

# A setting of the ORFS configuration, as its make file resolves it
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: shift-timing layout-checks

# One corner a session. Both corners run even when the first one fails.
shift-timing:
	@mkdir -p $(OWN_CHECK_DIR)
	@status=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then liberty='$(call orfs_value,SLOW_LIB_FILES)'; else liberty='$(call orfs_value,FAST_LIB_FILES)'; fi; \
	  log=$(OWN_CHECK_DIR)/shift_timing_$$corner.log; \
	  SHIFT_CORNER=$$corner SHIFT_LIBERTY="$$liberty" SHIFT_ODB=$(SHIFT_ODB) SHIFT_SPEF=$(SHIFT_SPEF) \
	  SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OWN_CHECK_RUN) scripts/shift_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(CHECK|SS|FF|shift timing|Error)' $$log || tail -5 $$log; \
	done; \
	exit $$status

layout-checks:
	@mkdir -p $(OWN_CHECK_DIR)
	set -o pipefail; LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_FLOORPLAN_ODB=$(LAYOUT_FLOORPLAN_ODB) \
	  $(OWN_CHECK_RUN) $(LAYOUT_CHECK_TCL) 2>&1 | tee $(OWN_CHECK_DIR)/check_layout.log
	set -o pipefail; PIN_ORDER_ODB=$(LAYOUT_ODB) PIN_ORDER_FILE=$(LAYOUT_PIN_ORDER) $(OWN_CHECK_RUN) scripts/check_pin_order.tcl 2>&1 | tee $(OWN_CHECK_DIR)/check_pin_order.log
