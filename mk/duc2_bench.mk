# Release 2.0's testbench: release 1.1's eight runs and the four runs of the staging store

DUC2_BENCH_BUILD := $(BUILD)/duc2_bench
DUC2_BENCH_RUNS := workload mixed four30 switch reset hreset settings split wide_w wide_n restart counts
DUC2_BENCH_CORES ?= 4
DUC2_BENCH_CELLS := tb/unit/ctrl/ICGx1_ASAP7_75t_R.sv tb/unit/ctrl/AO211x2_ASAP7_75t_R.sv
DUC2_BENCH_PERIOD_NS ?= 0.8138

# sources of a design.json, read when a rule runs
duc2_bench_sources = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))') \
  model/fakeram7_2048x39.sv

# duc2_bench_build: design.json, object folder
define duc2_bench_build
	@mkdir -p $(2)
	verilator --binary --timing --assert -Wno-fatal -j $(DUC2_BENCH_CORES) --top-module duc_tb tb/duc_tb.sv \
	  $(call duc2_bench_sources,$(1)) $(DUC2_BENCH_CELLS) --Mdir $(2) -o duc_tb > $(2)/../build.log 2>&1 \
	  || { tail -30 $(2)/../build.log; exit 1; }
endef

# duc2_bench_runs: object folder, log folder, runs expected to fail. A run passes when its last
# verdict line is BENCH PASS and no BENCH FAIL, error or failed assertion came before it. A run
# listed as expected to fail counts against the target when it passes.
define duc2_bench_runs
	@total=0; failed=0; \
	for run in $(DUC2_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(1)/duc_tb +test=$$run +period_ns=$(DUC2_BENCH_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -1); \
	  passed=0; \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(2)/$$run.log; then passed=1; fi; \
	  expected=1; note=""; \
	  case " $(3) " in *" $$run "*) expected=0; note="(expected to fail)";; esac; \
	  printf '%-10s %6.2f s  %s %s\n' $$run $$seconds "$${verdict:-BENCH FAIL: no verdict}" "$$note"; \
	  if [ $$passed -ne $$expected ]; then failed=$$((failed + 1)); fi; \
	done; \
	printf 'all runs %.2f s, %d not as expected\n' $$total $$failed; \
	[ $$failed -eq 0 ]
endef

.PHONY: duc2-testbench duc2-testbench-1.1

# Release 2.0's sources from duc2/design.json. Every run must pass.
$(DUC2_BENCH_BUILD)/obj_dir/duc_tb: tb/duc_tb.sv duc2/design.json $(wildcard duc2/rtl/*.sv rtl/*.sv) $(DUC2_BENCH_CELLS)
	$(call duc2_bench_build,duc2/design.json,$(DUC2_BENCH_BUILD)/obj_dir)

duc2-testbench: $(DUC2_BENCH_BUILD)/obj_dir/duc_tb
	$(call duc2_bench_runs,$(DUC2_BENCH_BUILD)/obj_dir,$(DUC2_BENCH_BUILD),)

# Release 1.1's patched sources (make eco-src). Release 1.1 cannot carry 90 + 10 MHz on both
# antennas (wide_w's second segment), or 1,600 + 48 at 30 kHz and 45 + 5 MHz at 15 kHz (wide_n),
# so those two runs must fail there, and the others must pass.
DUC2_BENCH_ECO := $(DUC2_BENCH_BUILD)/release-1.1

$(DUC2_BENCH_ECO)/obj_dir/duc_tb: tb/duc_tb.sv $(BUILD)/eco/src/.patched $(DUC2_BENCH_CELLS)
	$(call duc2_bench_build,$(BUILD)/eco/src/design.json,$(DUC2_BENCH_ECO)/obj_dir)

duc2-testbench-1.1: $(DUC2_BENCH_ECO)/obj_dir/duc_tb
	$(call duc2_bench_runs,$(DUC2_BENCH_ECO)/obj_dir,$(DUC2_BENCH_ECO),wide_w wide_n)

# Review case G1 on a copy of the loader whose bus moves to the next symbol as
# soon as a symbol's last beat has been asked for (RTL2_MUTATE_last). The counts
# run holds every last beat back once, so it must fail on that copy.
DUC2_BENCH_G1 := $(DUC2_BENCH_BUILD)/bus-moves-on

.PHONY: duc2-testbench-g1

$(DUC2_BENCH_G1)/duc_loader.sv: duc2/rtl/duc_loader.sv
	@mkdir -p $(@D)
	$(RTL2_MUTATE_last) $< > $@
	@[ $$(diff $< $@ | grep -c '^>') -eq 3 ] \
	  || { echo "duc2-testbench-g1: the change no longer applies to the loader"; rm -f $@; exit 1; }

$(DUC2_BENCH_G1)/design.json: duc2/design.json $(DUC2_BENCH_G1)/duc_loader.sv
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  assert "duc2/rtl/duc_loader.sv" in d["files"]; \
	  d["files"] = [sys.argv[2] if f == "duc2/rtl/duc_loader.sv" else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(DUC2_BENCH_G1)/duc_loader.sv $@

$(DUC2_BENCH_G1)/obj_dir/duc_tb: tb/duc_tb.sv $(DUC2_BENCH_G1)/design.json $(wildcard rtl/*.sv duc2/rtl/*.sv) \
  $(DUC2_BENCH_CELLS)
	$(call duc2_bench_build,$(DUC2_BENCH_G1)/design.json,$(DUC2_BENCH_G1)/obj_dir)

duc2-testbench-g1: DUC2_BENCH_RUNS := counts
duc2-testbench-g1: $(DUC2_BENCH_G1)/obj_dir/duc_tb
	$(call duc2_bench_runs,$(DUC2_BENCH_G1)/obj_dir,$(DUC2_BENCH_G1),counts)
