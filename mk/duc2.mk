# Release 2.0: the derivative with a staging store, built beside release 1.1
#
# The flow is release 1.x's (mk/flow.mk) with release 2.0's settings, sources
# and scripts. A file under duc2/ replaces the one of the same name outside
# it, so each list of the flow's inputs is mapped through duc2_files.

DUC2_VARIANT := duc2
DUC2_DESIGN := duc2/design.json
DUC2_RTL := $(if $(wildcard $(DUC2_DESIGN)),$(shell jq -r '.files | join(" ")' $(DUC2_DESIGN)))
duc2_files = $(foreach file,$(1),$(if $(wildcard duc2/$(file)),duc2/$(file),$(file)))

DUC2_RESULTS = $(FLOW_WORK)/results/asap7/duc/$(DUC2_VARIANT)
DUC2_PLACED_ODB = $(DUC2_RESULTS)/3_place.odb
DUC2_FINAL_ODB = $(DUC2_RESULTS)/6_final.odb

# Release 2.0's own scripts that release 1.x has no counterpart of
DUC2_PLACE_TCL := duc2/flow/regions.tcl

# The make variables of release 2.0's flow, on the command line of a
# recursive make. Every stage and mode reads release 1.1's switch
# constraints too, as sign-off does, because release 2.0's RTL has release
# 1.1's clock switches: the stages through duc2/constraints/flow.sdc, the
# ECO passes and the mode reports through MODE_SDC_EXTRA.
DUC2_FLOW_VARS = FLOW_VARIANT=$(DUC2_VARIANT) FLOW_CONFIG=duc2/flow/config.mk VERILOG_FILES='$(DUC2_RTL)' \
	FLOW_SDC='$(call duc2_files,$(FLOW_SDC)) constraints/flow.sdc eco/switches.sdc' FLOW_MAIN_SDC=duc2/constraints/flow.sdc \
	MODE_SDC='$(call duc2_files,$(MODE_SDC)) eco/switches.sdc' MODE_SDC_EXTRA=eco/switches.sdc \
	FLOW_SYNTH_TCL='$(call duc2_files,$(FLOW_SYNTH_TCL))' \
	FLOW_FLOORPLAN_TCL='$(call duc2_files,$(FLOW_FLOORPLAN_TCL))' \
	FLOW_PLACE_TCL='$(call duc2_files,$(FLOW_PLACE_TCL)) $(DUC2_PLACE_TCL)' FLOW_CTS_TCL='$(call duc2_files,$(FLOW_CTS_TCL)) duc2/flow/setup.tcl' \
	FLOW_ECO_TCL=$(call duc2_files,$(FLOW_ECO_TCL)) FLOW_ECO_ROUTE_TCL=$(call duc2_files,$(FLOW_ECO_ROUTE_TCL)) \
	FLOW_REPORT_TCL=$(call duc2_files,$(FLOW_REPORT_TCL)) \
	FLOW_PLACE_CHECKS_TCL=$(call duc2_files,$(FLOW_PLACE_CHECKS_TCL)) \
	FLOW_FLOORPLAN_CHECK_TCL=$(call duc2_files,$(FLOW_FLOORPLAN_CHECK_TCL)) \
	ECO_STEPS='$(DUC2_ECO_STEPS)' FLOW_ROUTE_CORES=$(DUC2_ROUTE_CORES)

# Release 2.0's detailed routes run at 12 threads, as release 1.1's patch
# route did. At 8 the flow's route took 69 minutes and the ECO stage's
# whole-block route 65 of its 71, at 29 to 34 GB of the machine's 47, most
# of it taken in the first iteration whatever the threads; the whole
# make signoff then took about six hours (review case F5).
DUC2_ROUTE_CORES ?= 12

# Release 1.x's ECO passes on release 2.0's routed block: clock, hold repair
# and mend in each mode, the whole-block route, the setup pass and the
# reports (mk/flow.mk). After the setup pass come two skew passes, for setup
# misses that a later clock at the capture flop can meet, the mend passes
# for the scan inputs' hold that such a lift takes, a slew pass and the hold
# passes; the shift hold pass covers the scan input ports. Twice a find
# pass lists the nets of the markers that the router's check finds on the
# wires that those passes routed, and a reroute pass routes them again; the
# verify pass fails on any marker left.
DUC2_ECO_STEPS ?= $(filter-out $(addprefix report:,$(ECO_MODES)),$(ECO_STEPS)) skew:func_w skew:func_w \
	mend:func_w mend:shift slew:func_w hold:func_w hold:shift find:func_w reroute:func_w find:func_w reroute:func_w verify:func_w \
	$(addprefix report:,$(ECO_MODES))

DUC2_STAGES := synth floorplan place cts grt route final
.PHONY: $(DUC2_STAGES:%=duc2-%) duc2-ci-place duc2-placed duc2-sources

duc2-sources:
	@test -n "$(DUC2_RTL)" || { echo "duc2: no sources in $(DUC2_DESIGN)"; exit 1; }
	@missing=""; for file in $(DUC2_RTL); do [ -f $$file ] || missing="$$missing $$file"; done; \
	[ -z "$$missing" ] || { echo "duc2: $(DUC2_DESIGN) lists missing files:$$missing"; exit 1; }

# The ORFS steps must run in order, so each stage is one make call.
$(DUC2_STAGES:%=duc2-%) duc2-ci-place: duc2-%: duc2-sources
	$(MAKE) --no-print-directory $* $(DUC2_FLOW_VARS)

# The placed database alone, without the placement reports
duc2-placed: duc2-sources
	$(MAKE) --no-print-directory $(DUC2_PLACED_ODB) $(DUC2_FLOW_VARS)

# Own checks on the final database
#
# The clock report counts the eleven macro clock pins, and the layout check
# holds the pins to the order of flow/pin_order.tsv at the positions that
# the floorplan gave them.
DUC2_OWN_DIR := $(BUILD)/signoff/duc2-own
DUC2_OWN_CHECKS := duc2-clock-report scan-shift reset-x clock-switch-sim shift-timing layout-checks
DUC2_CHECK_VARS = $(DUC2_FLOW_VARS) EXTRA_SDC=eco/switches.sdc OWN_CHECK_DIR=$(DUC2_OWN_DIR) \
	NETLIST_SIMS=$(DUC2_OWN_DIR)/netlist_sims CLOCK_SWITCH_BUILD=$(DUC2_OWN_DIR)/clock_switch \
	LAYOUT_CHECK_TCL=duc2/scripts/check_layout.tcl LAYOUT_PIN_ORDER=$(DUC2_RESULTS)/pin_order.tsv

.PHONY: duc2-clock-report duc2-power-sources
DUC2_CLOCK_ODB ?= $(DUC2_FINAL_ODB)
DUC2_CLOCK_SPEF ?= $(DUC2_RESULTS)/6_final.spef

duc2-clock-report:
	@mkdir -p $(DUC2_OWN_DIR)/clock
	set -o pipefail; failed=0; for mode in func_w func_n; do \
	  CLOCK_ODB=$(DUC2_CLOCK_ODB) CLOCK_SPEF=$(DUC2_CLOCK_SPEF) CLOCK_MODE=$$mode CLOCK_REPORT=$(DUC2_OWN_DIR)/clock/$$mode.rpt \
	  EXTRA_SDC=eco/switches.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_RUN) duc2/scripts/clock_report.tcl > $(DUC2_OWN_DIR)/clock/$$mode.log 2>&1 || failed=1; \
	  cat $(DUC2_OWN_DIR)/clock/$$mode.rpt 2>/dev/null || { tail -5 $(DUC2_OWN_DIR)/clock/$$mode.log; failed=1; }; \
	done; exit $$failed

# Sign-off's feed points, from the grid of the final database
duc2-power-sources:
	POWER_ODB=$(DUC2_FINAL_ODB) $(OPENROAD_RUN) duc2/scripts/power_sources.tcl

# The own checks alone on release 2.0's final database, each run even when
# one before it failed
.PHONY: duc2-own-checks
duc2-own-checks:
	@failed=""; \
	for check in $(DUC2_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(DUC2_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "duc2 own checks: failed:$$failed"; exit 1; fi; \
	echo "duc2 own checks: every one passed"
