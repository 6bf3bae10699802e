# Release 2.0's hand-off views, by the recipes of mk/handoff.mk

# A hand-off setting on make's command line holds for release 2.0 too. The
# recursive make below would otherwise put release 2.0's own value over it.
duc2_handoff_setting = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))

DUC2_HANDOFF_OUT = $(call duc2_handoff_setting,HANDOFF_OUT,$(BUILD)/handoff_duc2)
DUC2_HANDOFF_VIEWS = $(call duc2_handoff_setting,HANDOFF_VIEWS,duc2/views)
DUC2_HANDOFF_PIN_ORDER = $(call duc2_handoff_setting,HANDOFF_PIN_ORDER,$(DUC2_RESULTS)/pin_order.tsv)

# Release 2.0's flow settings, so that the views come from its database and
# libraries. Every mode reads release 1.1's switch constraints after its
# own, as sign-off does. The pins move with the outline, so they are held
# to the positions that the flow records at the floorplan, and the view of
# the pin order takes that record's header. The input constraints are
# moved to flat timing with the budgets' driver on each pin's wire:
# scan_mode's wire runs 68 um from its pin (2.1 kOhm, 7.1 fF), and the
# lumped pin of the second pass's models read it 6.25 ps off at SS.
DUC2_HANDOFF_VARS = $(DUC2_FLOW_VARS) EXTRA_SDC=eco/switches.sdc HANDOFF_INPUT_DRIVERS=1 \
	HANDOFF_OUT=$(DUC2_HANDOFF_OUT) HANDOFF_VIEWS=$(DUC2_HANDOFF_VIEWS) \
	HANDOFF_PIN_ORDER=$(DUC2_HANDOFF_PIN_ORDER) HANDOFF_MANIFEST=$(DUC2_HANDOFF_VIEWS)/manifest.txt \
	HANDOFF_SOURCES='constraints eco/switches.sdc scripts/handoff*.tcl scripts/*pin_order.tcl mk/handoff.mk mk/duc2_handoff.mk'

.PHONY: duc2-handoff duc2-handoff-check duc2-handoff-commit

duc2-handoff: duc2-sources
	$(MAKE) --no-print-directory handoff $(DUC2_HANDOFF_VARS)

# The read-back of mk/handoff.mk, then the order of the pins: name, edge and
# layer of every row of the view, in sequence, as in flow/pin_order.tsv.
# Only the positions differ from release 1.x.
duc2-handoff-check:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-check $(DUC2_HANDOFF_VARS) || failed="$$failed handoff-check"; \
	columns() { awk -F'\t' '!/^#/ && $$1 != "name" {print $$1 "\t" $$2 "\t" $$3}' "$$1"; }; \
	view=$(DUC2_HANDOFF_OUT)/duc_pin_order.tsv; log=$(DUC2_HANDOFF_OUT)/readback/pin_sequence.log; \
	mkdir -p $(DUC2_HANDOFF_OUT)/readback; \
	rows=$$(columns flow/pin_order.tsv | wc -l); \
	if [ $$rows -gt 0 ] && [ -s $$view ] && diff <(columns flow/pin_order.tsv) <(columns $$view) > $$log 2>&1; then \
	  echo "pin sequence: PASS, $$rows pins of $$view in the order of flow/pin_order.tsv"; \
	else \
	  head -8 $$log; echo "pin sequence: FAIL, $$view is not in the order of flow/pin_order.tsv"; failed="$$failed pin_sequence"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make duc2-handoff-check: failed:$$failed"; exit 1; fi; \
	echo "make duc2-handoff-check: every view read back"

# Release 2.0's pin positions follow its outline, and flow/pin_order.tsv
# keeps release 1.x's, so the view of the pin order is committed with the
# models as the record of the positions.
duc2-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit $(DUC2_HANDOFF_VARS)
	cp $(DUC2_HANDOFF_OUT)/duc_pin_order.tsv $(DUC2_HANDOFF_VIEWS)/
