# Schedule model, layout check, Murphi model of the macro hand-off, scheduler unit test

MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MURPHI_THREADS ?= 3
HANDOFF_VARIANTS := FREE_AT_REQUEST START_ON_LOAD CHECK_ONCE

.PHONY: model model-layout model-schedule model-handoff sched-unit

model: model-layout model-schedule model-handoff

model-layout:
	$(PYTHON) model/layout.py

model-schedule:
	$(PYTHON) model/schedule.py

# The model as designed must pass; each variant that weakens one rule must fail.
model-handoff:
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) model/handoff.m --output $(MODEL_BUILD)/handoff.c
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/handoff $(MODEL_BUILD)/handoff.c -lpthread
	timeout 300 $(MODEL_BUILD)/handoff > $(MODEL_BUILD)/handoff.log 2>&1; \
	  status=$$?; tail -4 $(MODEL_BUILD)/handoff.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/handoff.log
	@for v in $(HANDOFF_VARIANTS); do \
	  sed "s/^  $$v: false;/  $$v: true;/" model/handoff.m > $(MODEL_BUILD)/handoff_$$v.m; \
	  $(RUMUR) --threads $(MURPHI_THREADS) $(MODEL_BUILD)/handoff_$$v.m --output $(MODEL_BUILD)/handoff_$$v.c || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/handoff_$$v $(MODEL_BUILD)/handoff_$$v.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_BUILD)/handoff_$$v > $(MODEL_BUILD)/handoff_$$v.log 2>&1; \
	  if grep -q "Assertion failed" $(MODEL_BUILD)/handoff_$$v.log; then \
	    echo "handoff variant $$v: counterexample found, as expected"; \
	  else echo "handoff variant $$v: no counterexample"; exit 1; fi; \
	done
