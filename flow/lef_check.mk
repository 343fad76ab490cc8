LEF_CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
LEF_CHECK_LEF ?= $(BUILD_DIR)/views/$(TOP).lef
LEF_CHECK_DEF ?= $(FLOW_WORK)/final/$(TOP).def
LEF_CHECK_GDS ?= $(FLOW_WORK)/final/$(TOP).gds
LEF_CHECK_REPORT ?= $(BUILD_DIR)/reports/lef_check.rpt

.PHONY: lef-check

# abstract against the final DEF and GDS, which it reads and does not build
lef-check:
	mkdir -p $(dir $(LEF_CHECK_REPORT))
	$(PYTHON_EXE) scripts/lef_check.py --lef $(LEF_CHECK_LEF) --def $(LEF_CHECK_DEF) --gds $(LEF_CHECK_GDS) \
		--layermap $(LEF_CHECK_PLATFORM)/KLayout/asap7.lyt \
		--tech-lef $(LEF_CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef > $(LEF_CHECK_REPORT); \
		status=$$?; cat $(LEF_CHECK_REPORT); exit $$status
