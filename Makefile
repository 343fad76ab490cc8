TOP := figbird_wde
BUILD_DIR := $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth early model ci signoff

synth: $(SYNTH_NETLIST)

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(BUILD_DIR)/signoff/early -j 4

model:
	$(MAKE) -C model

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/ci -j 4
	python3 -m pytest -q tests
	$(MAKE) synth
	$(MAKE) check-floorplan
	$(MAKE) equiv-placed
	$(MAKE) place-early

# The flow ends at placement, so the checks of the routed layout fail until it
# goes further.
signoff: place
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff/$(TOP) -j 4
