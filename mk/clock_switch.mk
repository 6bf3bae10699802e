# Gate-level simulation of the three clock switches, cut out of the block netlist

CLOCK_SWITCH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CLOCK_SWITCH_TOP     ?= duc
CLOCK_SWITCH_BUILD   ?= $(BUILD)/clock_switch
CLOCK_SWITCH_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v

# Input periods a and b in ps (0 for an input tied off in the block),
# select changes, scan entries and resets of each kind per lane
CLOCK_SWITCH_INSTANCES := u_core_switch u_smp_switch u_ahb_switch
CLOCK_SWITCH_RUN_u_core_switch := 813.8 1627.6 24 6 4
CLOCK_SWITCH_RUN_u_smp_switch  := 8138 16276 24 6 4
CLOCK_SWITCH_RUN_u_ahb_switch  := 4000 0 0 12 4

.PHONY: clock-switch-sim clock-switch-sim-bad clock-switch-extract clock-switch-synth clock-switch-sim-synth
.PHONY: $(CLOCK_SWITCH_INSTANCES:%=clock-switch-sim-%)

# Cut the switches out of the netlist: directory, variant
define clock_switch_extract
	@mkdir -p $(1)
	@test -f $(CLOCK_SWITCH_NETLIST) || { echo "clock-switch-sim: FAIL, no netlist $(CLOCK_SWITCH_NETLIST)"; exit 1; }
	CLOCK_SWITCH_NETLIST=$(CLOCK_SWITCH_NETLIST) CLOCK_SWITCH_TOP=$(CLOCK_SWITCH_TOP) CLOCK_SWITCH_OUT=$(1) \
	  CLOCK_SWITCH_MUTANT=$(2) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 2 -exit scripts/clock_switch_extract.tcl > $(1)/extract.log 2>&1 \
	  || { grep -v '^Warning' $(1)/extract.log | tail -5; echo "clock-switch-sim: FAIL, extraction"; exit 1; }
	@grep '^u_' $(1)/extract.log
endef

# Simulate one switch: directory, instance
define clock_switch_run
	iverilog -g2012 -gspecify -s clock_switch_tb -o $(1)/$(2).vvp \
	  -Pclock_switch_tb.PERIOD_A=$(word 1,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.PERIOD_B=$(word 2,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.CHANGES=$(word 3,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.SCAN_ENTRIES=$(word 4,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.RESET_STEPS=$(word 5,$(CLOCK_SWITCH_RUN_$(2))) \
	  -DCLOCK_SWITCH_REGISTERS='"$(1)/clock_switch_$(2).registers.svh"' \
	  tb/netlist/clock_switch_tb.sv $(1)/clock_switch_$(2).sim.v $(CLOCK_SWITCH_MODELS) > $(1)/$(2).build.log 2>&1 \
	  || { tail -5 $(1)/$(2).build.log; echo "$(2): FAIL, does not compile"; exit 1; }
	vvp -n $(1)/$(2).vvp +sdf=$(1)/clock_switch_$(2).sdf > $(1)/$(2).log 2>&1; \
	  grep -v '^SDF INFO' $(1)/$(2).log | sed 's/^clock-switch-sim:/$(2):/'
	@if grep -q '^SDF \(ERROR\|WARNING\)' $(1)/$(2).log; then echo "$(2): FAIL, SDF not read whole"; exit 1; fi
	@grep -q '^clock-switch-sim: shortest high pulse' $(1)/$(2).log || { echo "$(2): FAIL, no result"; exit 1; }
endef

clock-switch-extract:
	$(call clock_switch_extract,$(CLOCK_SWITCH_BUILD)/design,)

$(CLOCK_SWITCH_INSTANCES:%=clock-switch-sim-%): clock-switch-sim-%: clock-switch-extract
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/design,$*)
	@grep -q '^clock-switch-sim: PASS$$' $(CLOCK_SWITCH_BUILD)/design/$*.log

clock-switch-sim: $(CLOCK_SWITCH_INSTANCES:%=clock-switch-sim-%)
	@echo "clock-switch-sim: PASS"

# The check itself on a bad netlist, in which each gate enable follows the
# select directly. Every switch with a select must fail on a short pulse.
clock-switch-sim-bad:
	$(call clock_switch_extract,$(CLOCK_SWITCH_BUILD)/bypass,bypass)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/bypass,u_core_switch)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/bypass,u_smp_switch)
	@grep -q '^clock-switch-sim: .* pulse of' $(CLOCK_SWITCH_BUILD)/bypass/u_core_switch.log
	@grep -q '^clock-switch-sim: .* pulse of' $(CLOCK_SWITCH_BUILD)/bypass/u_smp_switch.log
	@echo "clock-switch-sim-bad: both bad switches give short pulses, as they must"

# The switches synthesized alone from the present RTL, with the block's cells
# and SS libraries, and the same check on that netlist. The delays come from
# the libraries without wires, as for the final netlist, but without the
# flow's buffers, so this is a check ahead of the next full flow and no
# substitute for clock-switch-sim.
CLOCK_SWITCH_SYNTH := $(CLOCK_SWITCH_BUILD)/synth

clock-switch-synth:
	@mkdir -p $(CLOCK_SWITCH_SYNTH)
	CLOCK_SWITCH_OUT=$(CLOCK_SWITCH_SYNTH) CLOCK_SWITCH_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(CLOCK_SWITCH_SYNTH)/synth.log -c scripts/clock_switch_synth.tcl \
	  || { tail -5 $(CLOCK_SWITCH_SYNTH)/synth.log; echo "clock-switch-synth: FAIL"; exit 1; }

clock-switch-sim-synth: clock-switch-synth
	$(MAKE) --no-print-directory clock-switch-sim CLOCK_SWITCH_NETLIST=$(CLOCK_SWITCH_SYNTH)/clock_roots.v \
	  CLOCK_SWITCH_TOP=clock_roots CLOCK_SWITCH_BUILD=$(CLOCK_SWITCH_SYNTH)
