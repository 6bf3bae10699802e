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

CTRL_BENCHES := tb_ctrl_system tb_clock_switch tb_ctrl_counter tb_sram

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
  "tb_ctrl_system +test=mode_switch"

.PHONY: ctrl-unit ctrl-unit-faults ctrl-synth

define CTRL_BENCH_RULE
$(CTRL_BUILD)/obj_$(1)/bench: tb/unit/ctrl/$(1).sv $(CTRL_SOURCES_$(1))
	@mkdir -p $(CTRL_BUILD)
	$(CTRL_VERILATOR) --top-module $(1) $$^ -Mdir $(CTRL_BUILD)/obj_$(1) -o bench > $(CTRL_BUILD)/build_$(1).log 2>&1 \
	  || { tail -20 $(CTRL_BUILD)/build_$(1).log; exit 1; }
endef

$(foreach bench,$(CTRL_BENCHES),$(eval $(call CTRL_BENCH_RULE,$(bench))))

ctrl-unit: $(foreach bench,$(CTRL_BENCHES),$(CTRL_BUILD)/obj_$(bench)/bench)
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

ctrl-unit-faults:
	$(PYTHON) tb/unit/ctrl/run_faults.py

ctrl-synth:
	@mkdir -p $(CTRL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTRL_BUILD)/synth.log -c tb/unit/ctrl/synth.tcl
