# Window, accumulator and drain: unit tests, fault runs and a quick synthesis

BUILD  ?= build
PYTHON ?= python3

DATAPATH_BUILD     := $(BUILD)/datapath
DATAPATH_TB        := tb/unit/datapath
DATAPATH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

WINDOW_RTL := rtl/duc_window.sv rtl/duc_window_ramp.sv rtl/duc_window_product.sv \
              rtl/duc_window_ramp_table.sv rtl/duc_window_step_table.sv
ACCUM_RTL  := rtl/duc_accum.sv rtl/duc_accum_divide.sv
DRAIN_RTL  := rtl/duc_drain.sv

DATAPATH_WIDTHS := 16 18 19

.PHONY: datapath-unit datapath-tables datapath-queue datapath-window datapath-accum datapath-drain datapath-mutants datapath-synth

datapath-unit: datapath-tables datapath-queue datapath-window datapath-accum datapath-drain datapath-mutants

# A run passes with a PASS line and no FAIL. A fault run must end in FAIL or
# a failed assertion, so a run that never started does not count as caught.
define datapath_pass
  $(1) > $(2) 2>&1 || true; \
  if grep -q '^PASS' $(2) && ! grep -q 'FAIL\|%Error' $(2); then echo "PASS $(2)"; \
  else echo "FAIL $(2)"; grep 'FAIL\|%Error' $(2) | head -5; exit 1; fi
endef

define datapath_caught
  $(1) > $(2) 2>&1 || true; \
  if grep -q 'FAIL\|Assertion failed' $(2) && ! grep -q '^PASS' $(2); then echo "caught $(2)"; \
  else echo "FAIL $(2) was not caught"; tail -5 $(2); exit 1; fi
endef

# Generated tables match their generator
datapath-tables:
	@mkdir -p $(DATAPATH_BUILD)/tables
	$(PYTHON) tools/duc_window_tables.py --out $(DATAPATH_BUILD)/tables
	diff -q $(DATAPATH_BUILD)/tables/duc_window_ramp_table.sv rtl/duc_window_ramp_table.sv
	diff -q $(DATAPATH_BUILD)/tables/duc_window_step_table.sv rtl/duc_window_step_table.sv

# Accumulator queue depth against every interleaving of three runs, and of
# six runs with the readout's two idle cycles in ten
datapath-queue:
	@mkdir -p $(DATAPATH_BUILD)/queue
	@$(call datapath_pass,$(PYTHON) $(DATAPATH_TB)/queue_bound.py,$(DATAPATH_BUILD)/queue/bound.log)
	@$(call datapath_pass,$(PYTHON) $(DATAPATH_TB)/queue_bound.py --runs 6 --quiet,$(DATAPATH_BUILD)/queue/bound_six.log)
	@$(call datapath_caught,$(PYTHON) $(DATAPATH_TB)/queue_bound.py --depth 2,$(DATAPATH_BUILD)/queue/bound_short.log)
	@$(call datapath_caught,$(PYTHON) $(DATAPATH_TB)/queue_bound.py --runs 6,$(DATAPATH_BUILD)/queue/bound_busy.log)

# Benches, one build for each IQ_BITS
define DATAPATH_BENCH_RULE
$(DATAPATH_BUILD)/window_$(1)/bench: $(DATAPATH_TB)/window_tb.sv $(DATAPATH_TB)/clock_gate_model.sv $(WINDOW_RTL)
	@mkdir -p $$(@D)
	$(DATAPATH_VERILATOR) --top-module window_tb -GIQ_BITS=$(1) $$^ -Mdir $$(@D)/obj -o ../bench > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; exit 1; }

$(DATAPATH_BUILD)/accum_$(1)/bench: $(DATAPATH_TB)/accum_tb.sv $(DATAPATH_TB)/sram_model.sv $(DATAPATH_TB)/clock_gate_model.sv $(ACCUM_RTL)
	@mkdir -p $$(@D)
	$(DATAPATH_VERILATOR) --top-module accum_tb -GIQ_BITS=$(1) $$^ -Mdir $$(@D)/obj -o ../bench > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; exit 1; }

$(DATAPATH_BUILD)/drain_$(1)/bench: $(DATAPATH_TB)/drain_tb.sv $(DRAIN_RTL)
	@mkdir -p $$(@D)
	$(DATAPATH_VERILATOR) --top-module drain_tb -GIQ_BITS=$(1) $$^ -Mdir $$(@D)/obj -o ../bench > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach width,$(DATAPATH_WIDTHS),$(eval $(call DATAPATH_BENCH_RULE,$(width))))

# Window: every offset of the listed cases against the specification's formula
datapath-window: $(foreach width,$(DATAPATH_WIDTHS),$(DATAPATH_BUILD)/window_$(width)/bench)
	@set -e; for width in $(DATAPATH_WIDTHS); do \
	  dir=$(DATAPATH_BUILD)/window_$$width; \
	  $(PYTHON) $(DATAPATH_TB)/window_vectors.py --iq-bits $$width --seed $$width --out $$dir/vectors.txt; \
	  $(call datapath_pass,$$dir/bench +vectors=$$dir/vectors.txt,$$dir/window.log); \
	done
	@dir=$(DATAPATH_BUILD)/window_18; \
	$(PYTHON) $(DATAPATH_TB)/window_vectors.py --seed 18 --corrupt 9000 --out $$dir/corrupt.txt; \
	$(call datapath_caught,$$dir/bench +vectors=$$dir/corrupt.txt,$$dir/window_corrupt.log); \
	$(call datapath_caught,$$dir/bench +vectors=$$dir/vectors.txt +skew=1,$$dir/window_skew.log); \
	$(call datapath_caught,$$dir/bench +vectors=$$dir/vectors.txt +tag,$$dir/window_tag.log)

# Accumulators: streams, forwarding cases, and inputs that must be refused
datapath-accum: $(foreach width,$(DATAPATH_WIDTHS),$(DATAPATH_BUILD)/accum_$(width)/bench)
	@set -e; for width in $(DATAPATH_WIDTHS); do \
	  dir=$(DATAPATH_BUILD)/accum_$$width; \
	  for test in stream forward; do \
	    $(call datapath_pass,$$dir/bench +test=$$test +verilator+seed+$$width +verilator+rand+reset+2,$$dir/accum_$$test.log); \
	  done; \
	done
	@set -e; dir=$(DATAPATH_BUILD)/accum_18; \
	for test in overflow range crowd busy; do \
	  $(call datapath_caught,$$dir/bench +test=$$test,$$dir/accum_$$test.log); \
	done; \
	$(call datapath_caught,$$dir/bench +test=stream +corrupt,$$dir/accum_corrupt.log); \
	$(call datapath_caught,$$dir/bench +test=stream +latency_limit=8,$$dir/accum_latency.log)

# Drain: both half-subframe lengths, tick phases, and bad inputs
DRAIN_RUNS  := default +mode_n +phase=0 +phase=3
DRAIN_FAULTS := late skip mode saturate offset

datapath-drain: $(foreach width,$(DATAPATH_WIDTHS),$(DATAPATH_BUILD)/drain_$(width)/bench)
	@set -e; for width in $(DATAPATH_WIDTHS); do \
	  dir=$(DATAPATH_BUILD)/drain_$$width; \
	  for run in $(DRAIN_RUNS); do \
	    args=$$run; test $$run = default && args=; \
	    $(call datapath_pass,$$dir/bench $$args,$$dir/drain_$${run#+}.log); \
	  done; \
	done
	@set -e; dir=$(DATAPATH_BUILD)/drain_18; \
	for fault in $(DRAIN_FAULTS); do \
	  $(call datapath_caught,$$dir/bench +fault=$$fault,$$dir/drain_fault_$$fault.log); \
	done

# Accumulator copies with one defect each, which the tests must catch
DATAPATH_MUTANTS := no_write_forward no_clear_forward write_delay

MUTANT_EDIT_no_write_forward := s/forward_write <= read_stage\[0\] && read_stage\[2\] && (ram_addr\[m\] == word2);/forward_write <= 0;/
MUTANT_EDIT_no_clear_forward := s/assign forward_clear = read_stage\[1\] && drain_issue\[m\] && (drain_word == word1);/assign forward_clear = 0;/
MUTANT_EDIT_write_delay      := s/assign read_due\[m\] = read_stage\[2\];/assign read_due[m] = read_stage[1];/

define DATAPATH_MUTANT_RULE
$(DATAPATH_BUILD)/mutant_$(1)/bench: $(DATAPATH_TB)/accum_tb.sv $(DATAPATH_TB)/sram_model.sv $(DATAPATH_TB)/clock_gate_model.sv $(ACCUM_RTL)
	@mkdir -p $$(@D)
	sed '$(MUTANT_EDIT_$(1))' rtl/duc_accum.sv > $$(@D)/duc_accum.sv
	@! cmp -s rtl/duc_accum.sv $$(@D)/duc_accum.sv || { echo "mutant $(1) changed nothing"; exit 1; }
	$(DATAPATH_VERILATOR) --top-module accum_tb $(DATAPATH_TB)/accum_tb.sv $(DATAPATH_TB)/sram_model.sv \
	  $(DATAPATH_TB)/clock_gate_model.sv $$(@D)/duc_accum.sv rtl/duc_accum_divide.sv \
	  -Mdir $$(@D)/obj -o ../bench > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach mutant,$(DATAPATH_MUTANTS),$(eval $(call DATAPATH_MUTANT_RULE,$(mutant))))

# Drain copies: the port not closed by the reset, the hold not cleared by
# the run clear, valid one sample early
DRAIN_MUTANTS := no_reset_gate no_run_clear early_valid

MUTANT_EDIT_no_reset_gate := s/assign tx_valid = port_valid \&\& smp_rst_n;/assign tx_valid = port_valid;/
MUTANT_EDIT_no_run_clear  := s/hold_valid <= 1'b0;/hold_valid <= hold_valid;/
MUTANT_EDIT_early_valid   := s/tick \&\& drain_time == -32'sd1/tick \&\& drain_time == -32'sd2/

define DRAIN_MUTANT_RULE
$(DATAPATH_BUILD)/mutant_$(1)/bench: $(DATAPATH_TB)/drain_tb.sv $(DRAIN_RTL)
	@mkdir -p $$(@D)
	sed "$(MUTANT_EDIT_$(1))" rtl/duc_drain.sv > $$(@D)/duc_drain.sv
	@! cmp -s rtl/duc_drain.sv $$(@D)/duc_drain.sv || { echo "mutant $(1) changed nothing"; exit 1; }
	$(DATAPATH_VERILATOR) --top-module drain_tb $(DATAPATH_TB)/drain_tb.sv $$(@D)/duc_drain.sv \
	  -Mdir $$(@D)/obj -o ../bench > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach mutant,$(DRAIN_MUTANTS),$(eval $(call DRAIN_MUTANT_RULE,$(mutant))))

datapath-mutants: $(foreach mutant,$(DATAPATH_MUTANTS) $(DRAIN_MUTANTS),$(DATAPATH_BUILD)/mutant_$(mutant)/bench)
	@set -e; for mutant in $(DATAPATH_MUTANTS); do \
	  dir=$(DATAPATH_BUILD)/mutant_$$mutant; \
	  $(call datapath_caught,$$dir/bench +test=forward,$$dir/forward.log); \
	done; \
	for mutant in $(DRAIN_MUTANTS); do \
	  dir=$(DATAPATH_BUILD)/mutant_$$mutant; \
	  $(call datapath_caught,$$dir/bench,$$dir/drain.log); \
	done

# Yosys on the ASAP7 RVT SS cells, for cell counts and a first timing look
datapath-synth:
	@mkdir -p $(DATAPATH_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(DATAPATH_BUILD)/synth/synth.log -c $(DATAPATH_TB)/synth.tcl
