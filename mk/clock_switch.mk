# Gate-level simulation of the three clock switches, cut out of the block netlist

CLOCK_SWITCH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CLOCK_SWITCH_TOP     ?= duc
CLOCK_SWITCH_BUILD   ?= $(BUILD)/clock_switch
CLOCK_SWITCH_RTL     ?= rtl
CLOCK_SWITCH_JOBS    ?= 4
CLOCK_SWITCH_TIMEOUT ?= 1200

# Each corner reads the libraries that the flow times it with
CLOCK_SWITCH_CORNERS := SS FF
CLOCK_SWITCH_LIBERTY_SS = $(call orfs_value,SLOW_LIB_FILES)
CLOCK_SWITCH_LIBERTY_FF = $(call orfs_value,FAST_LIB_FILES)

# The kit's cell models keep delays to 10 ps, which is coarse against an
# ICG's enable window, so the simulation reads copies at 100 fs.
CLOCK_SWITCH_MODEL_SOURCES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CLOCK_SWITCH_MODELS = $(CLOCK_SWITCH_BUILD)/models.v

# Input periods a and b in ps (0 for an input tied off in the block),
# select changes, scan entries and resets of each kind per lane, then the
# latest first a edge at the output after rst_n reaches the switch with b
# running and with b stopped, in ps as the specification gives them (0 for
# none)
CLOCK_SWITCH_INSTANCES := u_core_switch u_smp_switch u_ahb_switch
CLOCK_SWITCH_RUN_u_core_switch := 813.8 1627.6 24 6 8 5700 7700
CLOCK_SWITCH_RUN_u_smp_switch  := 8138 16276 24 6 8 57000 73600
CLOCK_SWITCH_RUN_u_ahb_switch  := 4000 0 0 12 8 0 0

CLOCK_SWITCH_RUNS := $(foreach corner,$(CLOCK_SWITCH_CORNERS),$(CLOCK_SWITCH_INSTANCES:%=$(corner)-%))
clock_switch_corner = $(word 1,$(subst -, ,$*))
clock_switch_instance = $(word 2,$(subst -, ,$*))

.PHONY: clock-switch-sim clock-switch-sim-bad clock-switch-extract clock-switch-synth clock-switch-sim-synth
.PHONY: clock-switch-runs $(CLOCK_SWITCH_CORNERS:%=clock-switch-extract-%)
.PHONY: $(CLOCK_SWITCH_RUNS:%=clock-switch-sim-%) $(CLOCK_SWITCH_INSTANCES:%=clock-switch-sim-%)

$(CLOCK_SWITCH_MODELS): $(CLOCK_SWITCH_MODEL_SOURCES)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "clock-switch-sim: FAIL, no cell models in $(FLOW_HOME)"; exit 1; }
	@sed 's|^`timescale 1ns/10ps|`timescale 1ns/100fs|' $^ > $@.tmp
	@if grep -q '^`timescale' $@.tmp && ! grep '^`timescale' $@.tmp | grep -qv '1ns/100fs'; then mv $@.tmp $@; \
	  else rm -f $@.tmp; echo "clock-switch-sim: FAIL, the cell models have another timescale"; exit 1; fi

# Cut the switches out of the netlist: directory, variant, corner
define clock_switch_extract
	@mkdir -p $(1)
	@test -f $(CLOCK_SWITCH_NETLIST) || { echo "clock-switch-sim: FAIL, no netlist $(CLOCK_SWITCH_NETLIST)"; exit 1; }
	@CLOCK_SWITCH_NETLIST=$(CLOCK_SWITCH_NETLIST) CLOCK_SWITCH_TOP=$(CLOCK_SWITCH_TOP) CLOCK_SWITCH_OUT=$(1) \
	  CLOCK_SWITCH_MUTANT=$(2) CLOCK_SWITCH_CORNER=$(3) CLOCK_SWITCH_LIBERTY='$(CLOCK_SWITCH_LIBERTY_$(3))' \
	  sta -no_init -no_splash -threads 2 -exit scripts/clock_switch_extract.tcl > $(1)/extract.log 2>&1 \
	  || { grep -v '^Warning' $(1)/extract.log | tail -5; echo "clock-switch-sim: FAIL, extraction at $(3)"; exit 1; }
	@grep '^u_' $(1)/extract.log | sed 's/^/$(3) /'
endef

# Simulate one switch: directory, instance, label
define clock_switch_run
	@rm -f $(1)/$(2).vvp $(1)/$(2).log
	@iverilog -g2012 -gspecify -s clock_switch_tb -o $(1)/$(2).vvp \
	  -Pclock_switch_tb.PERIOD_A=$(word 1,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.PERIOD_B=$(word 2,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.CHANGES=$(word 3,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.SCAN_ENTRIES=$(word 4,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.RESET_STEPS=$(word 5,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.FIRST_A_RUNNING=$(word 6,$(CLOCK_SWITCH_RUN_$(2))) \
	  -Pclock_switch_tb.FIRST_A_STOPPED=$(word 7,$(CLOCK_SWITCH_RUN_$(2))) \
	  -DCLOCK_SWITCH_REGISTERS='"$(1)/clock_switch_$(2).registers.svh"' \
	  -DCLOCK_SWITCH_GATES='"$(1)/clock_switch_$(2).gates.svh"' \
	  tb/netlist/clock_switch_tb.sv $(1)/clock_switch_$(2).sim.v $(CLOCK_SWITCH_MODELS) > $(1)/$(2).build.log 2>&1 \
	  || { tail -5 $(1)/$(2).build.log; echo "$(3): FAIL, does not compile"; exit 1; }
	@timeout $(CLOCK_SWITCH_TIMEOUT) vvp -n $(1)/$(2).vvp +sdf=$(1)/clock_switch_$(2).sdf > $(1)/$(2).log 2>&1; \
	  status=$$?; grep -v '^SDF INFO' $(1)/$(2).log | sed 's/^clock-switch-sim:/$(3):/'; \
	  if [ $$status -ne 0 ]; then echo "$(3): FAIL, vvp ended with status $$status"; exit 1; fi
	@if grep -q '^SDF \(ERROR\|WARNING\)' $(1)/$(2).log; then echo "$(3): FAIL, SDF not read whole"; exit 1; fi
	@grep -q '^clock-switch-sim: shortest high pulse' $(1)/$(2).log || { echo "$(3): FAIL, no result"; exit 1; }
endef

clock-switch-extract: $(CLOCK_SWITCH_CORNERS:%=clock-switch-extract-%)

$(CLOCK_SWITCH_CORNERS:%=clock-switch-extract-%): clock-switch-extract-%:
	$(call clock_switch_extract,$(CLOCK_SWITCH_BUILD)/design/$*,,$*)

$(CLOCK_SWITCH_RUNS:%=clock-switch-sim-%): clock-switch-sim-%: clock-switch-extract $(CLOCK_SWITCH_MODELS)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/design/$(clock_switch_corner),$(clock_switch_instance),$(clock_switch_corner) $(clock_switch_instance))
	@grep -q '^clock-switch-sim: PASS$$' $(CLOCK_SWITCH_BUILD)/design/$(clock_switch_corner)/$(clock_switch_instance).log

$(foreach instance,$(CLOCK_SWITCH_INSTANCES),$(eval clock-switch-sim-$(instance): $(CLOCK_SWITCH_CORNERS:%=clock-switch-sim-%-$(instance))))

clock-switch-runs: $(CLOCK_SWITCH_RUNS:%=clock-switch-sim-%)

# Every switch at both corners, four simulations at a time. All of them run
# when one fails, and the summary gives each one's window count (counted
# resets with an ICG enable change inside its setup and hold window), the
# same count for the starts outside the specification, which does not fail
# the run, and the shortest pulses.
clock-switch-sim:
	@rm -f $(foreach run,$(CLOCK_SWITCH_RUNS),$(CLOCK_SWITCH_BUILD)/design/$(subst -,/,$(run)).log)
	@$(MAKE) --no-print-directory -j$(CLOCK_SWITCH_JOBS) --output-sync=target --keep-going clock-switch-runs; \
	status=$$?; \
	for run in $(CLOCK_SWITCH_RUNS); do \
	  log=$(CLOCK_SWITCH_BUILD)/design/$${run%%-*}/$${run#*-}.log; \
	  count=$$(sed -n 's/^clock-switch-sim: window count \([0-9]*\) .*/\1/p' $$log 2>/dev/null); \
	  outside=$$(sed -n 's/^clock-switch-sim: outside the specification \([0-9]*\) .*/\1/p' $$log 2>/dev/null); \
	  pulses=$$(sed -n 's/^clock-switch-sim: shortest high pulse \([0-9.]*\) ps, shortest low pulse \([0-9.]*\) ps.*/high \1 ps, low \2 ps/p' $$log 2>/dev/null); \
	  result=$$(sed -n 's/^clock-switch-sim: \(PASS\|FAIL\)\(.*\)/\1\2/p' $$log 2>/dev/null); \
	  echo "clock-switch-sim: $${run%%-*} $${run#*-}: window count $${count:-none}, outside the specification $${outside:-none} (not counted), shortest pulses $${pulses:-none}, $${result:-no result}"; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-switch-sim: FAIL"; exit 1; fi; \
	echo "clock-switch-sim: PASS"

# The check itself on bad netlists. In the first, each gate enable follows
# the select directly, and every switch with a select must fail on a short
# pulse. In the second, arst_n also clears the b gate's enable directly, and
# the window count must not be zero at either corner.
define clock_switch_bad_corner
	$(call clock_switch_extract,$(CLOCK_SWITCH_BUILD)/async_clear/$(1),async_clear,$(1))
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/async_clear/$(1),u_core_switch,$(1) u_core_switch)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/async_clear/$(1),u_smp_switch,$(1) u_smp_switch)
	@grep -q '^clock-switch-sim: window count [1-9]' $(CLOCK_SWITCH_BUILD)/async_clear/$(1)/u_core_switch.log
	@grep -q '^clock-switch-sim: window count [1-9]' $(CLOCK_SWITCH_BUILD)/async_clear/$(1)/u_smp_switch.log
endef

clock-switch-sim-bad: $(CLOCK_SWITCH_MODELS)
	$(call clock_switch_extract,$(CLOCK_SWITCH_BUILD)/bypass,bypass,SS)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/bypass,u_core_switch,SS u_core_switch)
	$(call clock_switch_run,$(CLOCK_SWITCH_BUILD)/bypass,u_smp_switch,SS u_smp_switch)
	@grep -q '^clock-switch-sim: .* pulse of' $(CLOCK_SWITCH_BUILD)/bypass/u_core_switch.log
	@grep -q '^clock-switch-sim: .* pulse of' $(CLOCK_SWITCH_BUILD)/bypass/u_smp_switch.log
	@echo "clock-switch-sim-bad: both switches that follow the select directly give short pulses, as they must"
	$(call clock_switch_bad_corner,SS)
	$(call clock_switch_bad_corner,FF)
	@echo "clock-switch-sim-bad: both switches whose b enable arst_n clears directly give window hits at SS and FF, as they must"

# The switches synthesized alone from the RTL in CLOCK_SWITCH_RTL, with the
# block's cells and SS libraries, and the same check on that netlist. The
# delays come from the libraries without wires, as for the final netlist,
# but without the flow's buffers, so this is a check ahead of the next full
# flow and no substitute for clock-switch-sim.
CLOCK_SWITCH_SYNTH := $(CLOCK_SWITCH_BUILD)/synth

clock-switch-synth:
	@mkdir -p $(CLOCK_SWITCH_SYNTH)
	@test -f $(CLOCK_SWITCH_RTL)/duc_clock_switch.sv || { echo "clock-switch-synth: FAIL, no $(CLOCK_SWITCH_RTL)/duc_clock_switch.sv"; exit 1; }
	CLOCK_SWITCH_OUT=$(CLOCK_SWITCH_SYNTH) CLOCK_SWITCH_RTL=$(CLOCK_SWITCH_RTL) CLOCK_SWITCH_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(CLOCK_SWITCH_SYNTH)/synth.log -c scripts/clock_switch_synth.tcl \
	  || { tail -5 $(CLOCK_SWITCH_SYNTH)/synth.log; echo "clock-switch-synth: FAIL"; exit 1; }

clock-switch-sim-synth: clock-switch-synth
	$(MAKE) --no-print-directory clock-switch-sim CLOCK_SWITCH_NETLIST=$(CLOCK_SWITCH_SYNTH)/clock_roots.v \
	  CLOCK_SWITCH_TOP=clock_roots CLOCK_SWITCH_BUILD=$(CLOCK_SWITCH_SYNTH)
