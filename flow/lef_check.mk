LEF_CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
LEF_CHECK_LEF ?= $(BUILD_DIR)/views/$(TOP).lef
LEF_CHECK_DEF ?= $(FLOW_WORK)/final/$(TOP).def
LEF_CHECK_GDS ?= $(FLOW_WORK)/final/$(TOP).gds
LEF_CHECK_REPORT ?= $(BUILD_DIR)/reports/lef_check.rpt
LEF_CHECK_BAD := $(BUILD_DIR)/reports/lef_check_bad

.PHONY: lef-check lef-check-bad

# abstract against the final DEF and GDS, which it reads and does not build
lef-check:
	mkdir -p $(dir $(LEF_CHECK_REPORT))
	$(PYTHON_EXE) scripts/lef_check.py --lef $(LEF_CHECK_LEF) --def $(LEF_CHECK_DEF) --gds $(LEF_CHECK_GDS) \
		--layermap $(LEF_CHECK_PLATFORM)/KLayout/asap7.lyt \
		--tech-lef $(LEF_CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef > $(LEF_CHECK_REPORT); \
		status=$$?; cat $(LEF_CHECK_REPORT); exit $$status

# The same abstract with M4 and M5 covered again, pins included, as the
# writer leaves it, must fail the pin channel check and no other.
lef-check-bad:
	rm -rf $(LEF_CHECK_BAD)
	mkdir -p $(LEF_CHECK_BAD)
	$(PYTHON_EXE) tests/cases/lef_covered.py $(LEF_CHECK_LEF) $(LEF_CHECK_BAD)/$(TOP).lef --layers M4 M5
	! $(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(LEF_CHECK_BAD)/$(TOP).lef \
	  LEF_CHECK_REPORT=$(LEF_CHECK_BAD)/lef_check.rpt > /dev/null
	grep -E ': [0-9]+ miss(es)?$$' $(LEF_CHECK_BAD)/lef_check.rpt
	grep -qE '^pin channels: .*: [0-9]+ miss(es)?$$' $(LEF_CHECK_BAD)/lef_check.rpt
	test $$(grep -cE ': [0-9]+ miss(es)?$$' $(LEF_CHECK_BAD)/lef_check.rpt) -eq 1
