# Hand-off views: GDS, abstract LEF, a Liberty model for each mode and corner,
# the netlist, the extracted parasitics and the constraints

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_OUT := $(BUILD)/handoff

.PHONY: handoff
handoff: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_OUT)
	cp $(FINAL_GDS) $(HANDOFF_SPEF) $(HANDOFF_OUT)/
	set -e; for mode in func_w func_n shift; do for corner in SS FF; do \
	  if [ $$corner = SS ]; then liberty='$(call orfs_value,SLOW_LIB_FILES)'; else liberty='$(call orfs_value,FAST_LIB_FILES)'; fi; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBERTY="$$liberty" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_OUT=$(HANDOFF_OUT) \
	    $(OPENROAD_RUN) scripts/handoff.tcl > $(HANDOFF_OUT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp flow/pins.tcl $(HANDOFF_OUT)/
	ls -l $(HANDOFF_OUT)
