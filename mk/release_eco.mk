# Release 1.1: a functional ECO on release 1.0's final database
#
# Release 1.0's RTL, constraints and scripts stay as they are, so that the
# base variant still rebuilds its database. The change is a patch that make
# applies to a copy of the sources, which the ECO's synthesis, its sign-off
# configuration and its tests read.

ECO_PATCH := eco/release-1.1.patch
ECO_SRC := $(BUILD)/eco/src
ECO_VARIANT := eco
ECO_SOURCES := $(sort $(wildcard rtl/*.sv)) design.json
ECO_RESULTS := $(FLOW_WORK)/results/asap7/duc/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/duc/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/duc/$(ECO_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(ECO_VARIANT)

.PHONY: eco-src eco-synth

# The patched copy is made again only when the patch or a source changes.
eco-src: $(ECO_SRC)/.patched

$(eval $(call flow_stamp,eco_src,cat $(ECO_PATCH) $(ECO_SOURCES)))

$(ECO_SRC)/.patched: $(FLOW_STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's#"rtl/#"$(ECO_SRC)/rtl/#' $(ECO_SRC)/design.json
	touch $@

# Synthesis of the patched RTL with the block's own settings
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(patsubst %,$(abspath $(ECO_SRC))/%,$(sort $(wildcard rtl/*.sv)))'

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(eval $(call flow_stamp,eco_synth,cat $(ECO_SRC)/rtl/*.sv $(FLOW_SYNTH_TCL); sed '/^# Floorplan/q' flow/config.mk; echo '$(FLOW_DONT_USE)'))
$(FLOW_STAMPS)/eco_synth.sha: $(ECO_SRC)/.patched

$(ECO_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/eco_synth.sha
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# The ECO stage on release 1.0's final database (flow/eco_release.tcl)
#
# Synthesis of the patched RTL names the registers whose logic changed, and
# scripts/eco_cones.py writes their new cells and cones. The timing pass of
# each mode lists the hold endpoints at FF under the aim on 1.0's database,
# one patch session makes the functional change and puts a delay buffer at
# each listed endpoint, and the nets that changed are routed again. The
# result is extracted and timed in every mode, and a second round of delay
# buffers follows where hold at FF reads under ECO_HOLD_AGAIN. Finish and
# GDS then run on the ECO's own variant.
ECO_START := $(FLOW_RESULTS)/6_final.odb
ECO_START_SPEF := $(FLOW_RESULTS)/6_final.spef
# The units that the patch changes: the switches (review case C1), the
# scheduler's take of a silent symbol and the register file's reset levels.
# scripts/eco_cones.py compares their registers' inputs by
# function, finds the few nets of the database that new logic must drive,
# and proves the patched netlist against the patched RTL's synthesis; the
# database's final netlist names the cells that it may read.
ECO_SCOPE := u_core_switch. u_smp_switch. u_ahb_switch. u_sched. u_regs.
ECO_CONES := $(ECO_RESULTS)/eco_cones.tcl
# The cell functions that compare the registers' inputs and prove the patch
# (combinational cells of each threshold voltage that synthesis uses; the
# functions do not depend on the corner)
ECO_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
ECO_MODES := func_w func_n shift
ECO_HOLD_AIM ?= 10.0
ECO_HOLD_AGAIN ?= 7.0
ECO_REACH ?= 90
# Threads of a patch session: its detailed route walks the whole die twice
# (about 12 minutes an iteration at 8 threads, 35 GB), and nothing else
# runs beside it.
ECO_ROUTE_CORES ?= 12
ECO_ROUTED := $(ECO_RESULTS)/5_route.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_release.tcl) RUN_LOG_NAME_STEM=$(1)
ECO_EXTRACT = $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=$(1)

$(ECO_CONES): $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_START) scripts/eco_cones.py
	@test -n "$(ECO_LIBERTY)" || { echo "eco: no Liberty files under $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	set -o pipefail; $(PYTHON) scripts/eco_cones.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  $(addprefix --scope ,$(ECO_SCOPE)) $(addprefix --liberty ,$(ECO_LIBERTY)) --database $(FLOW_RESULTS)/6_final.v \
	  --tcl $@ | tee $(ECO_RESULTS)/eco_cones.log

$(eval $(call flow_stamp,eco_release,cat flow/eco_release.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_check.tcl scripts/eco_cones.py eco/switches.sdc $(MODE_SDC) constraints/shift_free.sdc; echo $(ECO_HOLD_AIM) $(ECO_HOLD_AGAIN) $(ECO_REACH) $(ECO_ROUTE_CORES)))

# Each round is a database and the hold endpoints that its timing lists,
# saved, so that a later round starts from the last one that is up to date.
# Round 0 is release 1.0's database. Round 1 makes the functional change
# and puts delay buffers at round 0's endpoints. Each later round puts
# buffers at the endpoints that the round before left, if hold at FF there
# is under ECO_HOLD_AGAIN in any mode, and is otherwise that round's
# database again.
ECO_ROUNDS := 1 2 3
eco_list = $(ECO_MODES:%=$(ECO_RESULTS)/eco_hold$(1)_%.txt)
eco_db = $(if $(filter 0,$(1)),$(ECO_START),$(ECO_RESULTS)/5_4_eco$(1).odb)
eco_spef = $(if $(filter 0,$(1)),$(ECO_START_SPEF),$(ECO_RESULTS)/5_4_eco$(1).spef)

# Worst hold at FF over the modes of a round
eco_worst_hold = `sed -n 's/^ECO timing .* fast: .* hold WNS \([-0-9.]*\) ps.*/\1/p' $(ECO_LOGS)/eco_timing$(1)_*.log | sort -g | head -1`

# Timing of every mode side by side, with the round's lists: round
define eco_timing_rule
$(call eco_list,$(1)) &: $(call eco_db,$(1)) $(FLOW_STAMPS)/eco_release.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(if $(filter 0,$(1)),,ECO_EXTRACT_DB=$(call eco_db,$(1)) ECO_EXTRACT_SPEF=$(call eco_spef,$(1)) \
	  $(call ECO_EXTRACT,eco_extract$(1)) > /dev/null 2>&1 || { echo "eco: extraction of round $(1) failed"; exit 1; })
	for mode in $(ECO_MODES); do \
	  $(call ECO_RUN,eco_timing$(1)_$$$$mode) ECO_PASS=timing ECO_MODE=$$$$mode ECO_LABEL=timing$(1)_$$$$mode \
	    ECO_DB_IN=$(call eco_db,$(1)) ECO_SPEF=$(call eco_spef,$(1)) ECO_LIST=$(ECO_RESULTS)/eco_hold$(1)_$$$$mode.txt \
	    ECO_HOLD_AIM=$(ECO_HOLD_AIM) NUM_CORES=4 > /dev/null 2>&1 & \
	done; \
	status=0; for job in $$$$(jobs -p); do wait $$$$job || status=1; done; \
	for mode in $(ECO_MODES); do grep -h '^ECO timing' $(ECO_LOGS)/eco_timing$(1)_$$$$mode.log || status=1; done; \
	[ $$$$status = 0 ] || { echo "eco: a timing pass of round $(1) failed"; exit 1; }
endef

# One round of the patch: round, round before
define eco_round_rule
$(call eco_db,$(1)): $(call eco_db,$(2)) $(call eco_list,$(2)) $(if $(filter 1,$(1)),$(ECO_CONES)) $(FLOW_STAMPS)/eco_release.sha
	@worst=$(call eco_worst_hold,$(2)); \
	if [ $(1) != 1 ] && [ "$$$$(echo "$$$$worst >= $(ECO_HOLD_AGAIN)" | bc)" = 1 ]; then \
	  echo "eco: hold at FF $$$$worst ps after round $(2), round $(1) changes nothing"; \
	  cp $(call eco_db,$(2)) $$@; cp $(call eco_spef,$(2)) $(call eco_spef,$(1)); \
	  for mode in $(ECO_MODES); do cp $(ECO_LOGS)/eco_timing$(2)_$$$$mode.log $(ECO_LOGS)/eco_timing$(1)_$$$$mode.log; \
	    cp $(ECO_RESULTS)/eco_hold$(2)_$$$$mode.txt $(ECO_RESULTS)/eco_hold$(1)_$$$$mode.txt; done; \
	else \
	  echo "eco: hold at FF $$$$worst ps after round $(2): round $(1)"; \
	  $(call ECO_RUN,eco_patch$(1)) ECO_PASS=patch ECO_LABEL=patch$(1) ECO_ROUND=$(1) ECO_HOLD_AIM=$(ECO_HOLD_AIM) \
	    ECO_REACH=$(ECO_REACH) NUM_CORES=$(ECO_ROUTE_CORES) \
	    ECO_DB_IN=$(call eco_db,$(2)) ECO_DB_OUT=$$@ ECO_CONES=$(if $(filter 1,$(1)),$(ECO_CONES)) \
	    ECO_LISTS="$(call eco_list,$(2))" > /dev/null 2>&1 \
	    || { grep -E '^(ECO|\[ERROR)' $(ECO_LOGS)/eco_patch$(1).log; exit 1; }; \
	  grep -E '^ECO' $(ECO_LOGS)/eco_patch$(1).log; \
	fi
endef

$(foreach round,0 $(ECO_ROUNDS),$(eval $(call eco_timing_rule,$(round))))
$(eval $(call eco_round_rule,1,0))
$(eval $(call eco_round_rule,2,1))
$(eval $(call eco_round_rule,3,2))

ECO_LAST := $(lastword $(ECO_ROUNDS))

.PHONY: eco-release eco-final
eco-release: $(ECO_ROUTED)
eco-final: $(ECO_FINAL_GDS)

# The last round's timing decides nothing more: its figures are the ECO's.
# A slew or capacitance violation that the ECO left stops the stage here.
# Then the setup pass of the flow's ECO stage (flow/eco.tcl) runs in
# func_w, whose setup binds, with the release's switch constraints: cells
# on paths under 2 ps at SS move one threshold voltage faster, which keeps
# the routing, where hold at FF keeps its margin. The patch's take logic
# came in front of paths that had 37.6 ps at SS on release 1.0's placement
# and left them 3.5 ps in a placement estimate, with the new register
# beside that logic. The pass changes nothing where setup is above 2 ps. A
# miss that it cannot mend (its message "no cell to swap") is sign-off's
# to judge; any other failure stops the stage.
$(ECO_ROUTED): $(call eco_list,$(ECO_LAST)) $(FLOW_STAMPS)/eco_release.sha
	@echo "eco: hold at FF $(call eco_worst_hold,$(ECO_LAST)) ps over every mode after round $(ECO_LAST)"
	@lines=`grep -h '^ECO timing [a-z_]*: [0-9]* slew, [0-9]* capacitance violations' $(ECO_LOGS)/eco_timing$(ECO_LAST)_*.log`; \
	echo "$$lines"; \
	[ `echo "$$lines" | grep -c .` = $(words $(ECO_MODES)) ] \
	  || { echo "eco: a mode of round $(ECO_LAST) has no slew and capacitance count"; exit 1; }; \
	if echo "$$lines" | grep -qv ': 0 slew, 0 capacitance'; then \
	  echo "eco: slew or capacitance violations after round $(ECO_LAST)"; exit 1; fi
	cp $(call eco_db,$(ECO_LAST)) $(ECO_RESULTS)/5_4_eco_setup.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco_setup ECO_MODE=func_w ECO_PASS=setup \
	  ECO_DB=$(ECO_RESULTS)/5_4_eco_setup.odb MODE_SDC_EXTRA=eco/switches.sdc NUM_CORES=$(ECO_ROUTE_CORES) \
	  > /dev/null 2>&1 || grep -q 'under the aim and no cell to swap' $(ECO_LOGS)/eco_setup.log \
	  || { grep -E '^(ECO|\[ERROR)' $(ECO_LOGS)/eco_setup.log; echo "eco: the setup pass failed"; exit 1; }
	grep -E '^(ECO|\[ERROR)' $(ECO_LOGS)/eco_setup.log
	cp $(ECO_RESULTS)/5_4_eco_setup.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_FINAL_GDS): $(ECO_ROUTED)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# The control unit tests on the patched RTL
ECO_CTRL_SYSTEM = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CTRL_SYSTEM))

.PHONY: eco-unit
eco-unit: eco-src
	$(MAKE) --no-print-directory ctrl-unit CTRL_BUILD=$(BUILD)/eco/ctrl \
	  CTRL_SOURCES_tb_ctrl_system='$(ECO_CTRL_SYSTEM)' CTRL_REGS='$(ECO_SRC)/rtl/duc_regs.sv' \
	  CTRL_SOURCES_tb_clock_switch='$(ECO_SRC)/rtl/duc_clock_switch.sv $(CTRL_CELLS)'
