# power and enable baseline of release 1.1 for the clock gates of release 2.0
BASELINE_RUN ?= /var/cache/figbird/release_5_build/eco1
BASELINE_SIGNOFF ?= $(BASELINE_RUN)/signoff/figbird_wde_eco1
BASELINE_SYNTH ?= $(BASELINE_RUN)/synth/$(TOP).v
BASELINE_FINAL ?= $(BASELINE_RUN)/flow/final/$(TOP).v
BASELINE_DIR := $(BUILD_DIR)/enable_baseline

.PHONY: enable-baseline

enable-baseline:
	mkdir -p $(BASELINE_DIR)
	python3 scripts/enable_groups.py --signoff $(BASELINE_SIGNOFF) --synth $(BASELINE_SYNTH) \
	  --final $(BASELINE_FINAL) --platform $(FLOW_HOME)/platforms/asap7 --build $(BASELINE_DIR) \
	  > $(BASELINE_DIR)/summary.txt; status=$$?; cat $(BASELINE_DIR)/summary.txt; exit $$status
