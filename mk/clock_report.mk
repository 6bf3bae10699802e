# Clock report: insertion and skew of the core and sample trees, each mode

CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_OUT := $(BUILD)/own/clock

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_OUT)
	set -o pipefail; failed=0; for mode in func_w func_n; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$$mode CLOCK_REPORT=$(CLOCK_OUT)/$$mode.rpt \
	    $(OPENROAD_RUN) scripts/clock_report.tcl > $(CLOCK_OUT)/$$mode.log 2>&1 || failed=1; \
	  cat $(CLOCK_OUT)/$$mode.rpt 2>/dev/null || { tail -5 $(CLOCK_OUT)/$$mode.log; failed=1; }; \
	done; exit $$failed
