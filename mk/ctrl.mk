# Control and wrapper unit tests, fault runs and a quick synthesis

CTRL_BUILD     := $(BUILD)/ctrl
CTRL_VERILATOR := verilator --binary --timing -Wno-fatal -j 2
CTRL_CELLS     := tb/unit/ctrl/ICGx1_ASAP7_75t_R.sv tb/unit/ctrl/AO211x2_ASAP7_75t_R.sv
CTRL_SYSTEM    := rtl/duc_regs.sv rtl/duc_ctrl.sv rtl/duc_ctrl_counter.sv rtl/duc_sync.sv \
                  rtl/duc_reset_sync.sv rtl/duc_clock_switch.sv $(CTRL_CELLS)

CTRL_SOURCES_tb_ctrl_system  := $(CTRL_SYSTEM)
CTRL_SOURCES_tb_clock_switch := rtl/duc_clock_switch.sv $(CTRL_CELLS)
CTRL_SOURCES_tb_ctrl_counter := rtl/duc_ctrl_counter.sv
CTRL_SOURCES_tb_sram         := rtl/duc_sram.sv model/fakeram7_2048x39.sv

# tb_ctrl_system again on a register file whose write strobes and wait states
# see both reset levels through a flop (release 2.0's here, the patched copy
# in eco-unit), and on release 1.0's, which reads the levels directly
CTRL_REGS ?= duc2/rtl/duc_regs.sv
CTRL_SOURCES_tb_ctrl_levels = $(CTRL_REGS) $(filter-out %/duc_regs.sv,$(CTRL_SOURCES_tb_ctrl_system))
CTRL_SOURCES_tb_ctrl_direct := $(CTRL_SYSTEM)
CTRL_TOP_tb_ctrl_levels := tb_ctrl_system
CTRL_TOP_tb_ctrl_direct := tb_ctrl_system

CTRL_BENCHES := tb_ctrl_system tb_ctrl_levels tb_clock_switch tb_ctrl_counter tb_sram

# Each run: bench and plusargs
CTRL_RUNS := \
  "tb_clock_switch" \
  "tb_clock_switch +half_a=4070 +half_b=8140 +trials=100" \
  "tb_clock_switch +drift=3 +trials=300" \
  "tb_ctrl_counter" \
  "tb_sram" \
  "tb_ctrl_system +test=basic" \
  "tb_ctrl_system +test=first_cycle" \
  "tb_ctrl_system +test=hresetn_transfer" \
  "tb_ctrl_system +test=resets" \
  "tb_ctrl_system +test=mode_switch" \
  "tb_ctrl_levels +test=reset_inside_write"

.PHONY: ctrl-unit ctrl-unit-faults ctrl-synth ctrl-levels-bad

# bench, top module
define CTRL_BENCH_RULE
$(CTRL_BUILD)/obj_$(1)/bench: tb/unit/ctrl/$(2).sv $(CTRL_SOURCES_$(1))
	@mkdir -p $(CTRL_BUILD)
	$(CTRL_VERILATOR) --top-module $(2) $$^ -Mdir $(CTRL_BUILD)/obj_$(1) -o bench > $(CTRL_BUILD)/build_$(1).log 2>&1 \
	  || { tail -20 $(CTRL_BUILD)/build_$(1).log; exit 1; }
endef

$(foreach bench,$(CTRL_BENCHES) tb_ctrl_direct,$(eval $(call CTRL_BENCH_RULE,$(bench),$(or $(CTRL_TOP_$(bench)),$(bench)))))

ctrl-unit: $(foreach bench,$(CTRL_BENCHES),$(CTRL_BUILD)/obj_$(bench)/bench) ctrl-levels-bad
	@passed=0; failed=0; \
	for run in $(CTRL_RUNS); do \
	  set -- $$run; bench=$$1; shift; \
	  log=$(CTRL_BUILD)/$$(echo "$$run" | tr ' +=' '___').log; \
	  timeout 600 $(CTRL_BUILD)/obj_$$bench/bench "$$@" > $$log 2>&1; \
	  if grep -q '^PASS' $$log && ! grep -q '^FAIL\|^ERROR' $$log; then \
	    echo "PASS $$run"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$run (see $$log)"; grep '^ERROR\|^FAIL' $$log | head -5; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ctrl-unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reset_inside_write must fail on release 1.0's register file. The run must
# end and count strobes off the clock edge after both hresetn and rst_n, so a
# crash or a time-out does not count as caught.
ctrl-levels-bad: $(CTRL_BUILD)/obj_tb_ctrl_direct/bench
	@log=$(CTRL_BUILD)/levels_bad.log; \
	timeout 600 $< +test=reset_inside_write > $$log 2>&1; \
	grep '^reset inside a write' $$log; \
	if grep -q '^FAIL tb_ctrl_system reset_inside_write: [0-9]* errors' $$log \
	  && grep -q '^reset inside a write, hresetn: .* [1-9][0-9]* changes off an hclk edge' $$log \
	  && grep -q '^reset inside a write, rst_n: .* [1-9][0-9]* changes off an hclk edge' $$log; then \
	  echo "ctrl-levels-bad: reset_inside_write fails on rtl/duc_regs.sv, as it must"; \
	else \
	  echo "ctrl-levels-bad: reset_inside_write did not catch rtl/duc_regs.sv (see $$log)"; exit 1; \
	fi

ctrl-unit-faults:
	$(PYTHON) tb/unit/ctrl/run_faults.py

ctrl-synth:
	@mkdir -p $(CTRL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTRL_BUILD)/synth.log -c tb/unit/ctrl/synth.tcl
