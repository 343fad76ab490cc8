TOP := figbird_wde
BUILD_DIR := $(CURDIR)/build
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth early model

synth: $(SYNTH_NETLIST)

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(BUILD_DIR)/signoff/early -j 4

model:
	$(MAKE) -C model
