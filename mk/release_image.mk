# README picture of the block: macros, cells by unit and the clock trunks

RELEASE_IMAGE_ODB ?= $(BUILD)/flow/results/asap7/duc/base/6_final.odb
RELEASE_IMAGE_PNG ?= $(BUILD)/release_image/duc.png
RELEASE_IMAGE_DIR := $(BUILD)/release_image
RELEASE_IMAGE_RECTS := $(RELEASE_IMAGE_DIR)/$(basename $(notdir $(RELEASE_IMAGE_PNG)))_rects.txt

# The database is only read, so it is checked here rather than made a
# prerequisite, which could start the flow's own rules.
.PHONY: release-image
release-image:
	@test -f $(RELEASE_IMAGE_ODB) || { echo "release-image: no database $(RELEASE_IMAGE_ODB)"; exit 1; }
	mkdir -p $(RELEASE_IMAGE_DIR) $(dir $(RELEASE_IMAGE_PNG))
	set -o pipefail; RELEASE_IMAGE_ODB=$(RELEASE_IMAGE_ODB) RELEASE_IMAGE_RECTS=$(RELEASE_IMAGE_RECTS) \
	  openroad -no_splash -no_init -threads 2 -exit flow/release_image.tcl 2>&1 | tee $(RELEASE_IMAGE_DIR)/release_image.log
	RELEASE_IMAGE_RECTS=$(RELEASE_IMAGE_RECTS) RELEASE_IMAGE_PNG=$(RELEASE_IMAGE_PNG) \
	  klayout -b -nc -rx -r flow/release_image.py
	@echo "release-image: $(RELEASE_IMAGE_PNG) from $(RELEASE_IMAGE_ODB)"
