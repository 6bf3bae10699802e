# Schedule model, layout check, Murphi model of the macro hand-off, scheduler unit test

MODEL_BUILD := $(BUILD)/model

.PHONY: model model-layout model-schedule model-handoff sched-unit

model: model-layout model-schedule model-handoff

model-layout:
	$(PYTHON) model/layout.py

model-schedule:
	$(PYTHON) model/schedule.py
