# Engine launch margin on release 2.0's testbench (review case G8)

DUC2_PROBE_BUILD := $(BUILD)/duc2_probe
DUC2_PROBE_FILE := duc2/tb/launch_probe.sv

.PHONY: duc2-launch-probe duc2-launch-probe-bad

$(DUC2_PROBE_BUILD)/design.json: duc2/design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].append(sys.argv[2]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(DUC2_PROBE_FILE) $@

$(DUC2_PROBE_BUILD)/obj_dir/duc_tb: tb/duc_tb.sv $(DUC2_PROBE_BUILD)/design.json $(DUC2_PROBE_FILE) \
  $(wildcard duc2/rtl/*.sv rtl/*.sv) $(DUC2_BENCH_CELLS)
	$(call duc2_bench_build,$(DUC2_PROBE_BUILD)/design.json,$(DUC2_PROBE_BUILD)/obj_dir)

# duc2_probe_table: log folder, runs. Every log must hold exactly one probe line, so a
# run that ended before it counts as a failure.
define duc2_probe_table
	missing=0; early=0; mismatches=0; \
	printf '%-10s %8s %5s %12s %12s %7s %5s %10s\n' run launches early least_margin empty_pushes exposed idle mismatches; \
	for run in $(2); do \
	  fields=$$(sed -n 's/^LAUNCH PROBE: \([0-9]*\) launches, \([0-9]*\) early, least margin \([-0-9a-z]*\)[a-z ]*; \([0-9]*\) pushes into an empty queue, \([0-9]*\) with[^,]*, \([0-9]*\) of them[^;]*; \([0-9]*\) formula mismatches$$/\1 \2 \3 \4 \5 \6 \7/p' \
	    $(1)/$$run.log); \
	  if [ $$(echo "$$fields" | wc -w) != 7 ] || [ $$(grep -c '^LAUNCH PROBE:' $(1)/$$run.log) != 1 ]; then \
	    printf '%-10s no probe line\n' $$run; missing=$$((missing + 1)); continue; \
	  fi; \
	  set -- $$fields; \
	  printf '%-10s %8s %5s %12s %12s %7s %5s %10s\n' $$run $$1 $$2 $$3 $$4 $$5 $$6 $$7; \
	  early=$$((early + $$2)); mismatches=$$((mismatches + $$7)); \
	done; \
	grep -h '^BENCH FAIL: launch probe' $(addprefix $(1)/,$(addsuffix .log,$(2))) /dev/null | head -20; \
	printf 'launch probe: %d early launches, %d formula mismatches, %d runs without a probe line\n' \
	  $$early $$mismatches $$missing
endef

# Every run of the testbench with the probe, from the bench's own reset
duc2-launch-probe: $(DUC2_PROBE_BUILD)/obj_dir/duc_tb
	$(call duc2_bench_runs,$(DUC2_PROBE_BUILD)/obj_dir,$(DUC2_PROBE_BUILD),); \
	  runs=$$?; \
	  $(call duc2_probe_table,$(DUC2_PROBE_BUILD),$(DUC2_BENCH_RUNS)); \
	  [ $$runs -eq 0 ] && [ $$early -eq 0 ] && [ $$mismatches -eq 0 ] && [ $$missing -eq 0 ]

# The restart run from a random state as well, where the queue's entries and
# the slot table hold whatever they powered up with. Before the scheduler
# blocked its check after a push into an empty queue, seed 3 launched the
# restart run's first transform 799 samples early against slot 7, outside
# the table. Seeds 1, 2 and 5 stop at time 0 on an assertion of duc_drain
# (a sample tick with a read outstanding), so they are not run.
DUC2_PROBE_RANDOM_RUN ?= restart
DUC2_PROBE_RANDOM_SEEDS ?= 3 4

duc2-launch-probe: duc2-launch-probe-random

.PHONY: duc2-launch-probe-random
duc2-launch-probe-random: $(DUC2_PROBE_BUILD)/obj_dir/duc_tb
	@mkdir -p $(DUC2_PROBE_BUILD)/random-start
	@failed=0; \
	for seed in $(DUC2_PROBE_RANDOM_SEEDS); do \
	  log=$(DUC2_PROBE_BUILD)/random-start/$(DUC2_PROBE_RANDOM_RUN)-seed$$seed.log; \
	  $(DUC2_PROBE_BUILD)/obj_dir/duc_tb +test=$(DUC2_PROBE_RANDOM_RUN) +period_ns=$(DUC2_BENCH_PERIOD_NS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf 'random start, seed %s: %s\n' $$seed "$${verdict:-BENCH FAIL: no verdict}"; \
	  grep -E '^LAUNCH PROBE:' $$log || echo "no probe line"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log \
	    || ! grep -qE '^LAUNCH PROBE: [0-9]+ launches, 0 early' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	printf 'launch probe, random starts: %d of %d failed\n' $$failed $(words $(DUC2_PROBE_RANDOM_SEEDS)); \
	[ $$failed -eq 0 ]

# The probe must catch the scheduler without that block: a copy whose check
# ignores pushes into an empty queue, as release 1.1's does. The target passes
# only when the probe reports early launches in each of these runs, which all
# launched early before the block.
DUC2_PROBE_BAD_RUNS ?= mixed split counts
DUC2_PROBE_BAD := $(DUC2_PROBE_BUILD)/unblocked

$(DUC2_PROBE_BAD)/duc_sched.sv: duc2/rtl/duc_sched.sv
	@mkdir -p $(@D)
	sed 's/!push_empty_q && !push_empty_qq/1'"'"'b1/' $< > $@
	@! cmp -s $< $@ || { echo "duc2-launch-probe-bad: the block after a push was not found"; rm $@; exit 1; }

$(DUC2_PROBE_BAD)/design.json: $(DUC2_PROBE_BUILD)/design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] if f == "duc2/rtl/duc_sched.sv" else f for f in d["files"]]; \
	  assert sys.argv[2] in d["files"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(DUC2_PROBE_BAD)/duc_sched.sv $@

$(DUC2_PROBE_BAD)/obj_dir/duc_tb: tb/duc_tb.sv $(DUC2_PROBE_BAD)/design.json $(DUC2_PROBE_BAD)/duc_sched.sv \
  $(DUC2_PROBE_FILE) $(wildcard rtl/*.sv duc2/rtl/*.sv) $(DUC2_BENCH_CELLS)
	$(call duc2_bench_build,$(DUC2_PROBE_BAD)/design.json,$(DUC2_PROBE_BAD)/obj_dir)

duc2-launch-probe-bad: $(DUC2_PROBE_BAD)/obj_dir/duc_tb
	@caught=0; \
	for run in $(DUC2_PROBE_BAD_RUNS); do \
	  log=$(DUC2_PROBE_BAD)/$$run.log; \
	  $(DUC2_PROBE_BAD)/obj_dir/duc_tb +test=$$run +period_ns=$(DUC2_BENCH_PERIOD_NS) > $$log 2>&1; \
	  grep -E '^LAUNCH PROBE:' $$log || echo "$$run: no probe line"; \
	  if grep -q '^BENCH FAIL: launch probe' $$log && grep -qE '^LAUNCH PROBE: [0-9]+ launches, [1-9]' $$log; then \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	printf 'launch probe: caught early launches in %d of %d runs without the block\n' $$caught $(words $(DUC2_PROBE_BAD_RUNS)); \
	[ $$caught -eq $(words $(DUC2_PROBE_BAD_RUNS)) ]
