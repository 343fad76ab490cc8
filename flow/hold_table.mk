# Hold at SS, TT and FF in both modes by clock pair, with the hold-repair
# cells of each pair, one timing session for each mode and corner.
HOLD_TABLE_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_TABLE_BEFORE ?= $(FLOW_RESULTS)/4_1_pre_hold.odb
HOLD_TABLE_SPEF_DIR ?= $(BUILD_DIR)/views
HOLD_TABLE_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HOLD_TABLE_WINDOW := 10
HOLD_TABLE_LIMIT := 10

# each corner's own extraction where the views have one
hold_table_view_SS := slow
hold_table_view_TT := typical
hold_table_view_FF := fast
hold_table_spef = $(firstword $(wildcard $(HOLD_TABLE_SPEF_DIR)/$(TOP)_$(hold_table_view_$(1)).spef) $(HOLD_TABLE_SPEF))
hold_table_out = $(REPORT_DIR)/hold_table_$(1)_$(2)

hold_table_session = rm -f $(call hold_table_out,$(1),$(2)).tsv; \
	HOLD_TABLE_LIBS="$(strip $(call report_libs,$(2)))" HOLD_TABLE_DB=$(HOLD_TABLE_DB) \
	HOLD_TABLE_SPEF=$(call hold_table_spef,$(2)) HOLD_TABLE_SDC=constraints/$(1).sdc HOLD_TABLE_MODE=$(1) \
	HOLD_TABLE_CORNER=$(2) HOLD_TABLE_WINDOW=$(HOLD_TABLE_WINDOW) HOLD_TABLE_BEFORE=$(REPORT_DIR)/hold_table_before.tsv \
	HOLD_TABLE_OUT=$(call hold_table_out,$(1),$(2)).tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/hold_table.tcl > $(call hold_table_out,$(1),$(2)).log 2>&1 & \
	pids="$$pids $$!:$(call hold_table_out,$(1),$(2)).log";

.PHONY: hold-table

# The three corners of a mode run side by side. A session that fails leaves
# its file short, which the table then fails on as well.
hold-table:
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/hold_table_before.tsv $(REPORT_DIR)/hold_table.rpt $(REPORT_DIR)/hold_table.rst
	LIST_DESIGN=$(HOLD_TABLE_BEFORE) LIST_OUT=$(REPORT_DIR)/hold_table_before.tsv LIST_LEFS="$(REPORT_LEFS)" LIST_TOP=$(TOP) \
	$(OPENROAD_EXE) -exit -no_init scripts/instance_list.tcl > $(REPORT_DIR)/hold_table_before.log 2>&1 \
		|| { tail -n 5 $(REPORT_DIR)/hold_table_before.log; exit 1; }
	status=0; $(foreach mode,func shift,pids=""; $(foreach corner,SS TT FF,$(call hold_table_session,$(mode),$(corner))) \
	for job in $$pids; do wait $${job%%:*} || { status=1; tail -n 3 $${job#*:}; }; done;) \
	$(PYTHON_EXE) scripts/hold_table.py --before $(REPORT_DIR)/hold_table_before.tsv --window $(HOLD_TABLE_WINDOW) \
		--limit $(HOLD_TABLE_LIMIT) --rst $(REPORT_DIR)/hold_table.rst \
		$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call hold_table_out,$(mode),$(corner)).tsv)) \
		> $(REPORT_DIR)/hold_table.rpt || status=1; \
	cat $(REPORT_DIR)/hold_table.rpt; exit $$status
