# Top-level testbench: vectors from the model, and every run in Verilator outside signoff

BENCH_BUILD := $(BUILD)/bench
BENCH_RTL   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
               model/fakeram7_2048x39.sv
BENCH_CELLS ?= tb/unit/ctrl/ICGx1_ASAP7_75t_R.sv tb/unit/ctrl/AO211x2_ASAP7_75t_R.sv
BENCH_TB    := tb/duc_tb.sv
BENCH_RUNS  := workload mixed four30 switch reset hreset settings split
BENCH_PERIOD_NS ?= 0.8138

.PHONY: vectors bench

# tests/cases is committed; rebuild it after a change to the model or to a run
vectors:
	$(PYTHON) model/vectors.py --jobs 3

$(BENCH_BUILD)/obj_dir/duc_tb: $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j 3 --top-module duc_tb $^ \
	  --Mdir $(BENCH_BUILD)/obj_dir -o duc_tb > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench: $(BENCH_BUILD)/obj_dir/duc_tb
	@total=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/obj_dir/duc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	  figure=$$(grep '^FIGURE' $(BENCH_BUILD)/$$run.log); \
	  printf '%-10s %6.2f s  %s %s\n' $$run $$seconds "$${verdict:-BENCH FAIL: no verdict}" "$$figure"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then failed=$$((failed + 1)); fi; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$total $$failed; \
	[ $$failed -eq 0 ]
