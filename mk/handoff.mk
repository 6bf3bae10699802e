# Hand-off views, their read-back and their committed copies

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(FLOW_RESULTS)/6_final.def
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_CORES ?= 2
HANDOFF_TIMEOUT ?= 3600
HANDOFF_MODES := func_w func_n shift
HANDOFF_CORNERS := SS FF
HANDOFF_VIEWS := views
HANDOFF_PIN_ORDER ?= flow/pin_order.tsv
# 1 moves each model's input constraints to flat timing with the budgets'
# driver on the pin's own wire (scripts/handoff.tcl); release 1.x's views
# were written at 0.
HANDOFF_INPUT_DRIVERS ?= 0
HANDOFF_RUN = timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads $(HANDOFF_CORES) -exit
HANDOFF_STA = timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit

# make handoff brings the flow up to date first. HANDOFF_DEPENDS= writes the
# views from the database as it stands, without a rebuild.
HANDOFF_DEPENDS ?= $(FINAL_GDS)

# One library list a corner
handoff_liberty = $(if $(filter SS,$(1)),$(call orfs_value,SLOW_LIB_FILES),$(call orfs_value,FAST_LIB_FILES))

# The commit, and whether the constraints or the hand-off scripts differ from it
HANDOFF_SOURCES := constraints scripts/handoff*.tcl scripts/*pin_order.tcl mk/handoff.mk
handoff_commit = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- $(HANDOFF_SOURCES) || echo ' with local changes')
HANDOFF_ODB_NAME = $(patsubst $(CURDIR)/%,%,$(abspath $(HANDOFF_ODB)))

.PHONY: handoff handoff-check handoff-commit

handoff: $(HANDOFF_DEPENDS)
	@mkdir -p $(HANDOFF_OUT) && rm -f $(HANDOFF_OUT)/manifest.txt
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/duc.gds
	cp $(HANDOFF_SPEF) $(HANDOFF_OUT)/duc.spef
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(HANDOFF_RUN) scripts/handoff_layout.tcl > $(HANDOFF_OUT)/layout.log 2>&1 || { tail -5 $(HANDOFF_OUT)/layout.log; exit 1; }
	jobs=""; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  if [ $$corner = SS ]; then liberty='$(call handoff_liberty,SS)'; else liberty='$(call handoff_liberty,FF)'; fi; \
	  ( export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBERTY="$$liberty" HANDOFF_ODB=$(HANDOFF_ODB) \
	      HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_INPUT_DRIVERS=$(HANDOFF_INPUT_DRIVERS) \
	      HANDOFF_NOTE='Written by make handoff at commit $(handoff_commit) from $(HANDOFF_ODB_NAME)'; \
	    $(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/$${mode}_$${corner}_sdc.log 2>&1 \
	      || { tail -5 $(HANDOFF_OUT)/$${mode}_$${corner}_sdc.log; exit 1; }; \
	    $(HANDOFF_RUN) scripts/handoff.tcl > $(HANDOFF_OUT)/$${mode}_$${corner}_model.log 2>&1 \
	      || { tail -5 $(HANDOFF_OUT)/$${mode}_$${corner}_model.log; exit 1; } ) & jobs="$$jobs $$!"; \
	done; done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; [ $$failed = 0 ]
	{ echo "# Hand-off views of duc, written by make handoff"; \
	  echo "commit	$(handoff_commit)"; \
	  echo "database	$(HANDOFF_ODB_NAME), $$(date -u -r $(HANDOFF_ODB) '+%Y-%m-%d %H:%M UTC')"; \
	  cd $(HANDOFF_OUT) && sha1sum duc.gds duc.spef duc.lef duc.v duc_lvs.v duc_pin_order.tsv duc_*.sdc duc_*_*.lib | \
	    awk '{print $$2 "\t" $$1}'; } > $(HANDOFF_OUT)/manifest.txt
	cat $(HANDOFF_OUT)/manifest.txt

# Read-back of the views: the pin order against the recorded one, the LEF
# beside the final DEF, and each Liberty model against flat timing of the
# netlist with its SPEF. Every step runs, and the target fails at the end.
HANDOFF_READBACK := $(HANDOFF_OUT)/readback
HANDOFF_TOLERANCE_PS ?= 5

handoff-check:
	@rm -rf $(HANDOFF_READBACK) && mkdir -p $(HANDOFF_READBACK)
	@failed=""; \
	PIN_ORDER_ODB=$(HANDOFF_ODB) PIN_ORDER_FILE=$(HANDOFF_PIN_ORDER) $(HANDOFF_RUN) scripts/check_pin_order.tcl \
	  > $(HANDOFF_READBACK)/pin_order.log 2>&1 || failed="$$failed pin_order"; \
	grep -E '^(differs|pin order)' $(HANDOFF_READBACK)/pin_order.log || tail -3 $(HANDOFF_READBACK)/pin_order.log; \
	cmp -s $(HANDOFF_PIN_ORDER) $(HANDOFF_OUT)/duc_pin_order.tsv || { echo "$(HANDOFF_OUT)/duc_pin_order.tsv differs from $(HANDOFF_PIN_ORDER)"; failed="$$failed pin_order_view"; }; \
	READBACK_LEF=$(HANDOFF_OUT)/duc.lef READBACK_DEF=$(HANDOFF_DEF) \
	READBACK_LEFS='$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)' \
	  $(HANDOFF_RUN) scripts/check_handoff_lef.tcl > $(HANDOFF_READBACK)/lef.log 2>&1 || failed="$$failed lef"; \
	grep -E '^(differs|lef read-back)' $(HANDOFF_READBACK)/lef.log || tail -3 $(HANDOFF_READBACK)/lef.log; \
	jobs=""; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  if [ $$corner = SS ]; then liberty='$(call handoff_liberty,SS)'; else liberty='$(call handoff_liberty,FF)'; fi; \
	  ( for side in flat model; do \
	      READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_SIDE=$$side READBACK_LIBERTY="$$liberty" \
	      READBACK_VIEWS=$(HANDOFF_OUT) READBACK_OUT=$(HANDOFF_READBACK) READBACK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	        $(HANDOFF_STA) scripts/check_handoff_liberty.tcl > $(HANDOFF_READBACK)/$${mode}_$${corner}_$$side.log 2>&1 \
	        || exit 1; \
	    done ) & jobs="$$jobs $$mode:$$corner:$$!"; \
	done; done; \
	for job in $$jobs; do mode=$${job%%:*}; rest=$${job#*:}; corner=$${rest%%:*}; \
	  wait $${rest#*:} || failed="$$failed $${mode}_$$corner"; \
	  grep -E '^(WORST|OVER|MISS|liberty read-back)' $(HANDOFF_READBACK)/$${mode}_$${corner}_model.log \
	    || tail -3 $(HANDOFF_READBACK)/$${mode}_$${corner}_flat.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff-check: failed:$$failed"; exit 1; fi; \
	echo "make handoff-check: every view read back"

# The committed copies of the LEF and the Liberty models, with the manifest.
# The pin order is committed as the source that flow/pins.tcl reads.
handoff-commit:
	@test -f $(HANDOFF_OUT)/manifest.txt || { echo "no views in $(HANDOFF_OUT): run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_OUT)/duc.lef $(HANDOFF_OUT)/duc_*_*.lib $(HANDOFF_OUT)/manifest.txt $(HANDOFF_VIEWS)/
