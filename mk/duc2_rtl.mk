# Release 2.0 RTL: elaboration, the top-level testbench on its sources and on release 1.1's

RTL2_BUILD := $(BUILD)/duc2_rtl
RTL2_DESIGN := duc2/design.json
RTL2_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RTL2_DESIGN)"))["files"]))')
RTL2_BASE_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
RTL2_MODELS := model/fakeram7_2048x39.sv $(BENCH_CELLS)
RTL2_RUNS ?= $(BENCH_RUNS)

.PHONY: duc2-rtl-elab duc2-rtl-bench duc2-rtl-bench-base

duc2-rtl-elab:
	@mkdir -p $(RTL2_BUILD)
	yosys -p "read_slang $(RTL2_SOURCES) $(RTL2_MODELS) --top duc; hierarchy -check -top duc; stat" \
	  > $(RTL2_BUILD)/elab.log 2>&1 || { grep -A3 error $(RTL2_BUILD)/elab.log; exit 1; }
	@grep -E '^ +[0-9]+ +cells$$' $(RTL2_BUILD)/elab.log | tail -1

# One Verilator build of the testbench per source list
$(RTL2_BUILD)/%/obj_dir/duc_tb:
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module duc_tb $(BENCH_TB) $(SOURCES) $(RTL2_MODELS) \
	  --Mdir $(@D) -o duc_tb > $(RTL2_BUILD)/$*/build.log 2>&1 \
	  || { tail -30 $(RTL2_BUILD)/$*/build.log; exit 1; }

# Every run of the list; a run without a verdict fails
define rtl2_runs
	@total=0; failed=0; \
	for run in $(RTL2_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(RTL2_BUILD)/$(1)/obj_dir/duc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(RTL2_BUILD)/$(1)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RTL2_BUILD)/$(1)/$$run.log | tail -1); \
	  figure=$$(grep '^FIGURE' $(RTL2_BUILD)/$(1)/$$run.log); \
	  printf '%-10s %6.2f s  %s %s\n' $$run $$seconds "$${verdict:-BENCH FAIL: no verdict}" "$$figure"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $(RTL2_BUILD)/$(1)/$$run.log; then \
	    failed=$$((failed + 1)); fi; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$total $$failed; \
	[ $$failed -eq 0 ]
endef

duc2-rtl-bench:
	rm -f $(RTL2_BUILD)/release2/obj_dir/duc_tb
	$(MAKE) --no-print-directory $(RTL2_BUILD)/release2/obj_dir/duc_tb SOURCES='$(RTL2_SOURCES)'
	$(call rtl2_runs,release2)

duc2-rtl-bench-base: eco-src
	rm -f $(RTL2_BUILD)/release1/obj_dir/duc_tb
	$(MAKE) --no-print-directory $(RTL2_BUILD)/release1/obj_dir/duc_tb SOURCES='$(RTL2_BASE_SOURCES)'
	$(call rtl2_runs,release1)

# Unit test of the staging store, on the loader and on five broken copies of
# it (bound, stall on an empty ring, clear by run_clear, word order, and a bus
# that moves to the next symbol once the last beat has been asked for, review
# case G1), each of which must fail the test's own checks. The copies are built
# without assertions, so that the loader's own assertion cannot stand in for
# them.
RTL2_RING_BUILD := $(RTL2_BUILD)/ring
RTL2_RING_TB := duc2/tb/unit/ring/ring_tb.sv
RTL2_RING_MUTANTS := bound stall clear order last
RTL2_MUTATE_bound := perl -pe "s/RING_BOUND = 11'd2042/RING_BOUND = 11'd2044/"
RTL2_MUTATE_stall := perl -pe "s/\(ring_words != 11'd0\) && //"
RTL2_MUTATE_clear := perl -0pe 's/if \(!rst_n \|\| run_clear\) begin\n(\s+)write_second/if (!rst_n) begin\n$$1write_second/'
RTL2_MUTATE_order := perl -pe 's/push \? beat_data\[31:0\] : beat_data\[63:32\]/push ? beat_data[63:32] : beat_data[31:0]/'
RTL2_MUTATE_last := perl -pe "s/assign head_next = bus_pop \?/assign head_next = (bus_left[0] <= {10'd0, owed}) ?/; \
  s/assign beats_left = .*;/assign beats_left = 1'b1;/; \
  s/next_carrier <= bus_pop \?/next_carrier <= (bus_left[0] <= {10'd0, owed}) ?/"

define rtl2_ring_build
	verilator --binary --timing $(3) -Wno-fatal -j 4 --top-module ring_tb rtl/duc_pkg.sv $(1) \
	  model/fakeram7_2048x39.sv $(RTL2_RING_TB) --Mdir $(RTL2_RING_BUILD)/$(2) -o ring_tb \
	  > $(RTL2_RING_BUILD)/$(2).build.log 2>&1 || { tail -20 $(RTL2_RING_BUILD)/$(2).build.log; exit 1; }
endef

.PHONY: duc2-rtl-ring
duc2-rtl-ring:
	@mkdir -p $(RTL2_RING_BUILD)
	$(call rtl2_ring_build,duc2/rtl/duc_loader.sv,good,--assert)
	$(RTL2_RING_BUILD)/good/ring_tb > $(RTL2_RING_BUILD)/good.log 2>&1; \
	  grep -E '^(ring |RING )' $(RTL2_RING_BUILD)/good.log; \
	  grep -qx 'RING PASS' $(RTL2_RING_BUILD)/good.log && ! grep -q '%Error' $(RTL2_RING_BUILD)/good.log
	@for m in $(RTL2_RING_MUTANTS); do \
	  case $$m in \
	    bound) $(RTL2_MUTATE_bound) duc2/rtl/duc_loader.sv ;; \
	    stall) $(RTL2_MUTATE_stall) duc2/rtl/duc_loader.sv ;; \
	    clear) $(RTL2_MUTATE_clear) duc2/rtl/duc_loader.sv ;; \
	    order) $(RTL2_MUTATE_order) duc2/rtl/duc_loader.sv ;; \
	    last) $(RTL2_MUTATE_last) duc2/rtl/duc_loader.sv ;; \
	  esac > $(RTL2_RING_BUILD)/loader_$$m.sv; \
	  if cmp -s duc2/rtl/duc_loader.sv $(RTL2_RING_BUILD)/loader_$$m.sv; then \
	    echo "duc2-rtl-ring: mutant $$m changes nothing"; exit 1; fi; \
	done
	$(call rtl2_ring_build,$(RTL2_RING_BUILD)/loader_bound.sv,bound,--no-assert)
	$(call rtl2_ring_build,$(RTL2_RING_BUILD)/loader_stall.sv,stall,--no-assert)
	$(call rtl2_ring_build,$(RTL2_RING_BUILD)/loader_clear.sv,clear,--no-assert)
	$(call rtl2_ring_build,$(RTL2_RING_BUILD)/loader_order.sv,order,--no-assert)
	$(call rtl2_ring_build,$(RTL2_RING_BUILD)/loader_last.sv,last,--no-assert)
	@for m in $(RTL2_RING_MUTANTS); do \
	  $(RTL2_RING_BUILD)/$$m/ring_tb > $(RTL2_RING_BUILD)/$$m.log 2>&1; \
	  if grep -q '^RING FAIL' $(RTL2_RING_BUILD)/$$m.log; then \
	    echo "duc2-rtl-ring: broken $$m caught: $$(grep -m1 '^RING FAIL' $(RTL2_RING_BUILD)/$$m.log)"; \
	  else echo "duc2-rtl-ring: broken $$m was not caught"; exit 1; fi; \
	done

# Release 1.1's unit test of loader and scheduler, ported to the admission
# and the staging store
RTL2_SCHED_BUILD := $(RTL2_BUILD)/sched
RTL2_SCHED_RTL := rtl/duc_pkg.sv duc2/rtl/duc_loader.sv rtl/duc_sched_timing.sv rtl/duc_sched_pair.sv \
  rtl/duc_sched_engine.sv rtl/duc_readout.sv duc2/rtl/duc_sched.sv
RTL2_SCHED_TB := tb/unit/sched/sram_model.sv tb/unit/sched/engine_stub.sv duc2/tb/unit/sched/sched_tb.sv

.PHONY: duc2-rtl-sched
duc2-rtl-sched:
	@mkdir -p $(RTL2_SCHED_BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module sched_tb $(RTL2_SCHED_RTL) $(RTL2_SCHED_TB) \
	  --Mdir $(RTL2_SCHED_BUILD)/tb_obj -o sched_tb > $(RTL2_SCHED_BUILD)/tb_build.log 2>&1 \
	  || { tail -20 $(RTL2_SCHED_BUILD)/tb_build.log; exit 1; }
	@failed=0; \
	for c in w mix narrow late length silent change zero disable; do \
	  $(RTL2_SCHED_BUILD)/tb_obj/sched_tb +case=$$c > $(RTL2_SCHED_BUILD)/sched_$$c.log 2>&1; \
	  grep -E "^case " $(RTL2_SCHED_BUILD)/sched_$$c.log; \
	  grep -q "SCHED PASS" $(RTL2_SCHED_BUILD)/sched_$$c.log || { echo "duc2-rtl-sched: case $$c failed"; failed=1; }; \
	done; \
	for i in 1 2; do \
	  $(RTL2_SCHED_BUILD)/tb_obj/sched_tb +inject=$$i > $(RTL2_SCHED_BUILD)/sched_inject$$i.log 2>&1; \
	  if grep -q "SCHED PASS" $(RTL2_SCHED_BUILD)/sched_inject$$i.log; then \
	    echo "duc2-rtl-sched: injected fault $$i was not caught"; failed=1; \
	  else echo "duc2-rtl-sched: injected fault $$i caught, as expected"; fi; \
	done; \
	[ $$failed -eq 0 ]
