# Implementation flow: synthesis, floorplan and placement through ORFS

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
# Threads of the detailed routes (the flow's and the ECO stage's). Release
# 1.x routes at FLOW_CORES; a release may route wider, since the router's
# memory grows little with its threads. The count is an input of the route
# and ECO stages, because results repeat exactly only at a fixed count.
FLOW_ROUTE_CORES ?= $(FLOW_CORES)
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/duc/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/duc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/duc/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
FILLED_ODB := $(FLOW_RESULTS)/5_3_fillcell.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on the
# command line. DFFHQx4 is barred so that every flop maps to DFFHQN, which
# has a scan twin (SDFH).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The settings, sources and scripts below are release 1.x's unless a
# release's own targets give others (mk/duc2.mk).
FLOW_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_ROUTE = $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES)
OPENROAD_RUN = openroad -no_splash -no_init -threads $(FLOW_CORES) -exit

FLOW_RTL = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
# The constraints that the flow reads (flow.sdc and what it sources), and
# those of every mode, which only the reports read
FLOW_SDC ?= $(addprefix constraints/,clocks.sdc crossings.sdc flow.sdc ports.sdc)
# The SDC that the floorplan hands to every later stage
FLOW_MAIN_SDC ?= constraints/flow.sdc
MODE_SDC ?= $(FLOW_SDC) $(addprefix constraints/,func_n.sdc func_w.sdc scan_functional.sdc shift.sdc switches.sdc)
FLOW_SYNTH_TCL ?= $(sort $(wildcard flow/synth*.tcl))
FLOW_FLOORPLAN_TCL ?= flow/setup.tcl flow/pins.tcl flow/macros.tcl flow/keepouts.tcl flow/pdn.tcl flow/scan_swap.tcl flow/pin_order.tsv
FLOW_PLACE_TCL ?= flow/setup.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/place_detail.tcl
FLOW_CTS_TCL ?= flow/clock.tcl flow/clock_tree.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl
# Scripts that the make rules below name themselves
FLOW_ECO_TCL ?= flow/eco.tcl
FLOW_ECO_ROUTE_TCL ?= flow/eco_route.tcl
FLOW_REPORT_TCL ?= flow/report.tcl
FLOW_PLACE_CHECKS_TCL ?= flow/place_checks.tcl
FLOW_FLOORPLAN_CHECK_TCL ?= scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts grt route final ci-place flow-report FORCE

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB) $(FLOW_REPORTS)/modes.rpt
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(FILLED_ODB)
final: $(FINAL_GDS)

# Each stage reruns only when the content of its inputs changes. A stamp holds
# the hash of those inputs and is rewritten only when the hash differs.
comma := ,
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ $(2); } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# Synthesis reads the RTL, its own scripts and the settings above the
# floorplan section.
$(eval $(call flow_stamp,synth,cat $(FLOW_RTL) $(FLOW_SYNTH_TCL); sed '/^# Floorplan/q' $(FLOW_CONFIG); echo '$(FLOW_DONT_USE)'))
$(eval $(call flow_stamp,floorplan,sed '/^# Placement/q' $(FLOW_CONFIG); cat $(FLOW_SDC) $(FLOW_FLOORPLAN_TCL)))
$(eval $(call flow_stamp,place,sed '/^# Clock tree/Q' $(FLOW_CONFIG) | sed '$$$${/^$$$$/d}'; cat $(FLOW_SDC) $(FLOW_PLACE_TCL)))
$(eval $(call flow_stamp,cts,sed -n '/^# Clock tree/$(comma)/^# Routing/p' $(FLOW_CONFIG); cat $(FLOW_SDC) $(FLOW_CTS_TCL)))
$(eval $(call flow_stamp,route,sed -n '/^# Routing/$(comma)$$$$p' $(FLOW_CONFIG)))
# The route's thread count, where it differs from the other stages'
FLOW_ROUTE_STAMP = $(if $(filter-out $(FLOW_CORES),$(FLOW_ROUTE_CORES)),$(FLOW_STAMPS)/route_cores.sha)
$(eval $(call flow_stamp,route_cores,echo $(FLOW_ROUTE_CORES)))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys

# The netlist is read again with the current constraints, so a change of SDC
# restarts here and not at synthesis. The flops are swapped for scan flops
# before the constraints are read, so that these name the scan flops.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/floorplan.sha
	printf 'source flow/scan_swap.tcl\nsource $(FLOW_MAIN_SDC)\n' > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CTS_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt

$(FILLED_ODB): $(GRT_ODB) $(FLOW_ROUTE_STAMP)
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell

# Clock and hold ECO on the routed and filled database (flow/eco.tcl), one
# openroad session a mode and pass: a delay buffer in front of each leaf of
# the tree that comes too early for the skew target (mode func_w, whose
# tree below the switches mode N shares), a repair of each mode below the hold margin with
# its own incremental route, then a mend pass that puts a delay buffer in
# front of each endpoint still under 2 ps once extracted, then a report of
# every mode on the result. Between mend and report the whole block is
# routed again from its guides (flow/eco_route.tcl), since the passes'
# routes beside held nets broke corner and end-of-line spacing, and a setup
# pass in func_w then swaps cells on paths under 2 ps at SS to a faster
# threshold voltage, which leaves the routing as it is. A pass that routes
# after the whole-block route lists the nets it routed, for the find and
# verify passes of release 2.0 (flow/eco_check.tcl). Timing
# misses left are sign-off's to judge; the stage fails on an error or a
# routing violation. Finish reads the result as 5_route.odb, and
# 5_3_fillcell.odb stays as the database before the ECO.
ECO_MODES := func_w func_n shift
ECO_STEPS := clock:func_w $(foreach pass,repair mend,$(addprefix $(pass):,$(ECO_MODES))) route:block setup:func_w $(addprefix report:,$(ECO_MODES))
ECO_ODB := $(FLOW_RESULTS)/5_4_eco.odb
$(eval $(call flow_stamp,eco,cat $(FLOW_ECO_TCL) flow/eco_check.tcl $(FLOW_ECO_ROUTE_TCL) $(MODE_SDC) constraints/shift_free.sdc))

.PHONY: eco
eco: $(ROUTED_ODB)

$(ROUTED_ODB): $(FILLED_ODB) $(FLOW_STAMPS)/eco.sha $(FLOW_ROUTE_STAMP)
	cp $(FILLED_ODB) $(ECO_ODB)
	rm -f $(FLOW_RESULTS)/eco_rerouted.txt $(FLOW_RESULTS)/eco_marker_nets.txt
	check=0; for step in $(ECO_STEPS); do pass=$${step%%:*}; mode=$${step#*:}; \
	  script=$(FLOW_ECO_TCL); [ $$pass = route ] && script=$(FLOW_ECO_ROUTE_TCL); \
	  $(call FLOW_ROUTE_RUN,$$script,5_4_eco_$${mode}_$$pass) ECO_MODE=$$mode ECO_PASS=$$pass ECO_DB=$(ECO_ODB) \
	    ECO_ROUTE_CHECK=$$check > /dev/null; \
	  status=$$?; \
	  grep '^ECO ' $(FLOW_LOGS)/5_4_eco_$${mode}_$$pass.log; [ $$status = 0 ] || exit 1; \
	  if [ $$pass = route ]; then check=1; fi; \
	done
	cp $(ECO_ODB) $@
	$(ORFS) do-5_route.sdc

$(FINAL_GDS): $(ROUTED_ODB)
	$(ORFS) do-finish
	$(ORFS) do-gds

# Timing of every mode, congestion, and a picture of the placement
FLOW_MODES := func_w func_n shift flow
FLOW_RUN = set -o pipefail; $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
FLOW_ROUTE_RUN = set -o pipefail; $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

$(FLOW_REPORTS)/modes.rpt: $(PLACED_ODB) $(MODE_SDC) $(FLOW_REPORT_TCL) flow/congestion.tcl flow/layout_image.py
	for mode in $(FLOW_MODES); do $(call FLOW_RUN,$(FLOW_REPORT_TCL),report_$$mode) FLOW_MODE=$$mode > /dev/null || exit 1; done
	$(call FLOW_RUN,flow/congestion.tcl,congestion) > /dev/null
	IMAGE_DBU=0.001 IMAGE_RECTS=$(FLOW_REPORTS)/place_rects.txt IMAGE_PNG=$(FLOW_REPORTS)/place.png \
	  klayout -b -nc -rx -r flow/layout_image.py
	{ for mode in $(FLOW_MODES); do sed -n '/^mode /,/^Startpoint/p' $(FLOW_LOGS)/report_$$mode.log | grep -v '^Startpoint'; echo; done; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/congestion.log; grep -E '^(RUDY|cells by Vt)' $(FLOW_LOGS)/congestion.log; } > $@
	cat $@

# What CI runs: the flow through placement, its checks for constraints,
# macros and supplies, then the floorplan and scan check
ci-place: $(PLACED_ODB)
	$(call FLOW_RUN,$(FLOW_PLACE_CHECKS_TCL),place_checks)
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_RUN) $(FLOW_FLOORPLAN_CHECK_TCL) 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# Picture of the routed block
ROUTE_PNG := $(FLOW_REPORTS)/route.png

.PHONY: route-image
route-image: $(FINAL_GDS)
	ROUTE_GDS=$(FINAL_GDS) ROUTE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp ROUTE_PNG=$(ROUTE_PNG) \
	  klayout -b -nc -rx -r flow/route_image.py
