# Schedule model, layout check, Murphi model of the macro hand-off, scheduler unit test

MODEL_BUILD := $(BUILD)/model
MODEL_JOBS ?= 4
RUMUR ?= rumur
MURPHI_THREADS ?= 4
HANDOFF_VARIANTS := FREE_AT_REQUEST START_ON_LOAD CHECK_ONCE KEEP_RING COPY_NO_STALL BOUND_IN_RING \
  LATE_BEAT WHOLE_SYMBOL MOVE_ON_ASK ADMIT_THIRD

.PHONY: model model-layout model-schedule model-placement model-nr model-handoff sched-unit

model: model-layout model-schedule model-placement model-nr model-handoff

model-layout:
	$(PYTHON) model/layout.py

# Release 2.0 with the staging ring; --release 1.1 gives release 1.1's table.
# A bus bound of 2,050 words lets the ring take more than the store's 2,048
# words, so that run must fail on the ring's peak (an overwritten word).
model-schedule:
	@mkdir -p $(MODEL_BUILD)
	@$(PYTHON) model/schedule.py --jobs $(MODEL_JOBS) --case "W 1650+1650 at" --ring-bound 2050 \
	  > $(MODEL_BUILD)/schedule_bound.txt 2>&1; \
	if test $$? -ne 0 && grep -q "0 passed, 1 failed" $(MODEL_BUILD)/schedule_bound.txt && \
	  grep -q "FAIL (ring overwritten)" $(MODEL_BUILD)/schedule_bound.txt; then \
	  echo "schedule model: a bound of 2050 words overwrites a word and fails, as expected"; \
	else echo "schedule model: a bound of 2050 words was not caught"; exit 1; fi
	$(PYTHON) model/schedule.py --jobs $(MODEL_JOBS) > $(MODEL_BUILD)/schedule.txt 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/schedule.txt; exit $$status

# 1,408 placements of the listed splits, about nine minutes on four processes
model-placement:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/schedule.py --sweep --jobs $(MODEL_JOBS) > $(MODEL_BUILD)/placement.txt 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/placement.txt; exit $$status

# Every NR carrier configuration of the requirements at every placement of
# the sweep: 19,200 runs, about 8.6 hours of one core (86 minutes on six)
model-nr:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/schedule.py --sweep-nr --jobs $(MODEL_JOBS) > $(MODEL_BUILD)/nr.txt 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/nr.txt; exit $$status

# Tables of doc/staging.rst from the outputs of model-schedule, model-placement
# and model-nr, which must have run first; release 1.1's table is run here.
.PHONY: model-tables

$(MODEL_BUILD)/schedule_1.1.txt: model/schedule.py model/layout.py
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/schedule.py --release 1.1 --jobs $(MODEL_JOBS) > $@.part 2>&1 && mv $@.part $@

model-tables: $(MODEL_BUILD)/schedule_1.1.txt
	$(PYTHON) model/tables.py --model $(MODEL_BUILD) --out doc/staging_tables.rst

# The model as designed must pass; each variant that weakens one rule must give
# a counterexample (an assertion, an invariant or a deadlock). With two admitted
# symbols the search takes about four minutes on four threads, so the time-out
# is 900 seconds.
model-handoff:
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) model/handoff.m --output $(MODEL_BUILD)/handoff.c
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/handoff $(MODEL_BUILD)/handoff.c -lpthread
	timeout 900 $(MODEL_BUILD)/handoff > $(MODEL_BUILD)/handoff.log 2>&1; \
	  status=$$?; tail -4 $(MODEL_BUILD)/handoff.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/handoff.log
	@for v in $(HANDOFF_VARIANTS); do \
	  grep -q "^  $$v: false;" model/handoff.m || { echo "handoff variant $$v: no such switch"; exit 1; }; \
	  sed "s/^  $$v: false;/  $$v: true;/" model/handoff.m > $(MODEL_BUILD)/handoff_$$v.m; \
	  $(RUMUR) --threads $(MURPHI_THREADS) $(MODEL_BUILD)/handoff_$$v.m --output $(MODEL_BUILD)/handoff_$$v.c || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/handoff_$$v $(MODEL_BUILD)/handoff_$$v.c -lpthread || exit 1; \
	  timeout 900 $(MODEL_BUILD)/handoff_$$v > $(MODEL_BUILD)/handoff_$$v.log 2>&1; \
	  if grep -qE "Assertion failed|invariant .* failed|^\s*deadlock" $(MODEL_BUILD)/handoff_$$v.log; then \
	    echo "handoff variant $$v: counterexample found, as expected"; \
	  else echo "handoff variant $$v: no counterexample"; exit 1; fi; \
	done

# Unit test of loader and scheduler; the package maps are checked against the layout model first
SCHED_BUILD := $(BUILD)/sched
SCHED_RTL := rtl/duc_pkg.sv rtl/duc_loader.sv rtl/duc_sched_timing.sv rtl/duc_sched_pair.sv \
  rtl/duc_sched_engine.sv rtl/duc_readout.sv rtl/duc_sched.sv
SCHED_TB := tb/unit/sched/sram_model.sv tb/unit/sched/engine_stub.sv tb/unit/sched/sched_tb.sv
SCHED_ENGINE := rtl/duc_fft.sv rtl/duc_fft_bf2i.sv rtl/duc_fft_bf2ii.sv rtl/duc_fft_adder.sv rtl/duc_cmul.sv \
  rtl/duc_cmul_tree.sv rtl/duc_twiddle_w64.sv rtl/duc_twiddle_fine.sv rtl/duc_twiddle_interpass.sv \
  rtl/duc_clock_gate.sv tb/unit/ctrl/ICGx1_ASAP7_75t_R.sv

sched-unit:
	@mkdir -p $(SCHED_BUILD)
	TMPDIR=/tmp yosys -q -p "read_slang $(SCHED_RTL) --top duc_sched --top duc_loader" > $(SCHED_BUILD)/slang.log 2>&1
	$(PYTHON) tb/unit/sched/pkg_vectors.py $(SCHED_BUILD)/pkg.vec
	verilator --binary --timing -Wno-fatal --top-module pkg_tb rtl/duc_pkg.sv tb/unit/sched/pkg_tb.sv \
	  --Mdir $(SCHED_BUILD)/pkg_obj -o pkg_tb > $(SCHED_BUILD)/pkg_build.log 2>&1
	$(SCHED_BUILD)/pkg_obj/pkg_tb +vectors=$(SCHED_BUILD)/pkg.vec | tee $(SCHED_BUILD)/pkg.log | grep -q "PKG PASS"
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module sched_tb $(SCHED_RTL) $(SCHED_TB) \
	  --Mdir $(SCHED_BUILD)/tb_obj -o sched_tb > $(SCHED_BUILD)/tb_build.log 2>&1
	@for c in w mix narrow late length silent change zero disable; do \
	  $(SCHED_BUILD)/tb_obj/sched_tb +case=$$c > $(SCHED_BUILD)/sched_$$c.log 2>&1; \
	  grep -E "^case " $(SCHED_BUILD)/sched_$$c.log; \
	  grep -q "SCHED PASS" $(SCHED_BUILD)/sched_$$c.log || { echo "sched-unit: case $$c failed"; exit 1; }; \
	done
	@for i in 1 2; do \
	  $(SCHED_BUILD)/tb_obj/sched_tb +inject=$$i > $(SCHED_BUILD)/sched_inject$$i.log 2>&1; \
	  if grep -q "SCHED PASS" $(SCHED_BUILD)/sched_inject$$i.log; then \
	    echo "sched-unit: injected fault $$i was not caught"; exit 1; \
	  else echo "sched-unit: injected fault $$i caught, as expected"; fi; \
	done
	verilator --binary --timing --assert -Wno-fatal -j 3 --top-module sched_tb -GREAL_ENGINE=1 $(SCHED_RTL) $(SCHED_ENGINE) \
	  $(SCHED_TB) --Mdir $(SCHED_BUILD)/fft_obj -o sched_tb > $(SCHED_BUILD)/fft_build.log 2>&1
	@for c in w mix narrow; do \
	  $(SCHED_BUILD)/fft_obj/sched_tb +case=$$c > $(SCHED_BUILD)/sched_fft_$$c.log 2>&1; \
	  grep -E "^case " $(SCHED_BUILD)/sched_fft_$$c.log | sed 's/^/with duc_fft: /'; \
	  grep -q "SCHED PASS" $(SCHED_BUILD)/sched_fft_$$c.log || { echo "sched-unit: case $$c with duc_fft failed"; exit 1; }; \
	done
