# Long runs of the 30 kHz splits of mode N in both releases (Bernau-DUC schedule, section Margins)

.PHONY: model-long

# twelve runs of 12.75 half subframes, about 15 seconds on two processes
model-long:
	@mkdir -p $(BUILD)/model
	timeout 900 $(PYTHON) model/long_runs.py > $(BUILD)/model/long_runs.txt 2>&1; \
	  status=$$?; cat $(BUILD)/model/long_runs.txt; exit $$status
