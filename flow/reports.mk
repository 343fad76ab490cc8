REPORT_DIR := $(BUILD_DIR)/reports
REPORT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REPORT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
REPORT_LEFS := $(addprefix $(REPORT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x256.lef fakeram_256x64.lef \
	fakeregfile_64x64.lef)

# the flow's Liberty at one corner (SS, TT), as the platform lists it for the flow's ASAP7_USE_VT
report_libs = $(foreach vt,LVT SLVT RVT, \
	$(REPORT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(REPORT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(REPORT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(REPORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(REPORT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(addprefix $(REPORT_LIB_DIR)/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)

# The reports read what the flow has left and build nothing, so a missing
# database fails the report.
CLOCK_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/4_1_cts.odb)
CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_DB)),$(FLOW_RESULTS)/6_final.spef)
HOLD_BEFORE ?= $(FLOW_RESULTS)/4_1_pre_hold.odb
HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF ?= $(if $(filter %/6_final.odb,$(HOLD_DB)),$(FLOW_RESULTS)/6_final.spef)
STATIC_DB ?= $(FLOW_RESULTS)/6_final.odb
STATIC_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CELL_MIX_DESIGN ?= $(firstword $(wildcard $(FLOW_WORK)/final/figbird_wde.def) $(FLOW_WORK)/figbird_wde_placed.def)
OUTLINE_DEF ?= $(FLOW_WORK)/figbird_wde_floorplan.def

.PHONY: reports clock-report hold-record cell-mix outline static-nets

reports: clock-report hold-record hold-table cell-mix outline path-groups gate-test-pins gate-enables

# skew and insertion at SS, macro pins included
clock-report:
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_sinks.tsv $(REPORT_DIR)/clock_report.rpt
	CLOCK_LIBS="$(strip $(call report_libs,SS))" CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(FLOW_SDC) \
	CLOCK_SINKS=$(REPORT_DIR)/clock_sinks.tsv FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/clock_report.tcl > $(REPORT_DIR)/clock_report.log 2>&1 \
		|| { tail -n 5 $(REPORT_DIR)/clock_report.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_report.py $(REPORT_DIR)/clock_sinks.tsv > $(REPORT_DIR)/clock_report.rpt; \
		status=$$?; cat $(REPORT_DIR)/clock_report.rpt; exit $$status

# hold-repair area by domain pair, and hold at TT
hold-record:
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/hold_before.tsv $(REPORT_DIR)/hold_cells.tsv $(REPORT_DIR)/hold_record.rpt
	LIST_DESIGN=$(HOLD_BEFORE) LIST_OUT=$(REPORT_DIR)/hold_before.tsv LIST_LEFS="$(REPORT_LEFS)" LIST_TOP=$(TOP) \
	$(OPENROAD_EXE) -exit -no_init scripts/instance_list.tcl > $(REPORT_DIR)/hold_record.log 2>&1 \
		|| { tail -n 5 $(REPORT_DIR)/hold_record.log; exit 1; }
	HOLD_LIBS="$(strip $(call report_libs,TT))" HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(FLOW_SDC) \
	HOLD_BEFORE=$(REPORT_DIR)/hold_before.tsv HOLD_CELLS=$(REPORT_DIR)/hold_cells.tsv FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/hold_record.tcl >> $(REPORT_DIR)/hold_record.log 2>&1 \
		|| { tail -n 5 $(REPORT_DIR)/hold_record.log; exit 1; }
	$(PYTHON_EXE) scripts/hold_record.py --before $(REPORT_DIR)/hold_before.tsv --final $(REPORT_DIR)/hold_cells.tsv \
		> $(REPORT_DIR)/hold_record.rpt; status=$$?; cat $(REPORT_DIR)/hold_record.rpt; exit $$status

# share of SLVT cells
cell-mix:
	mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) scripts/cell_mix.py $(CELL_MIX_DESIGN) --lef-dir $(REPORT_LEF_DIR) > $(REPORT_DIR)/cell_mix.rpt; \
		status=$$?; cat $(REPORT_DIR)/cell_mix.rpt; exit $$status

# starting utilization and aspect ratio
outline:
	mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) scripts/outline.py --def $(OUTLINE_DEF) --lef-dir $(REPORT_LEF_DIR) --netlist $(FLOW_NETLIST) \
		> $(REPORT_DIR)/outline.rpt; status=$$?; cat $(REPORT_DIR)/outline.rpt; exit $$status

# Worst slew on scan_en, test_mode and the reset synchronizer outputs at SS
# in both modes, against the cells' default_max_transition of 320 ps.
static-nets:
	mkdir -p $(REPORT_DIR)
	status=0; for mode in func shift; do \
	  rm -f $(REPORT_DIR)/static_nets_$$mode.rpt; \
	  STATIC_LIBS="$(strip $(call report_libs,SS))" STATIC_DB=$(STATIC_DB) STATIC_SPEF=$(STATIC_SPEF) \
	  STATIC_SDC=constraints/$$mode.sdc STATIC_MODE=$$mode STATIC_LIMIT=320 \
	  STATIC_REPORT=$(REPORT_DIR)/static_nets_$$mode.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/static_nets.tcl > $(REPORT_DIR)/static_nets_$$mode.log 2>&1 \
	    || { status=1; tail -n 2 $(REPORT_DIR)/static_nets_$$mode.log; }; \
	  cat $(REPORT_DIR)/static_nets_$$mode.rpt; \
	done; exit $$status

# Five worst paths of each path group in both modes, setup at SS and hold at
# FF in sessions of their own, and the memory clock pins against the
# registers that feed them in the functional mode.
PATHS_DB ?= $(FLOW_RESULTS)/6_final.odb
PATHS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
paths_corner = $(if $(filter setup,$(1)),SS,FF)

.PHONY: path-groups

path-groups:
	mkdir -p $(REPORT_DIR)
	status=0; $(foreach mode,func shift,$(foreach check,setup hold, \
	rm -f $(REPORT_DIR)/paths_$(mode)_$(check).tsv; \
	PATHS_LIBS="$(strip $(call report_libs,$(call paths_corner,$(check))))" PATHS_DB=$(PATHS_DB) \
	PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=constraints/$(mode).sdc PATHS_MODE=$(mode) PATHS_CHECK=$(check) \
	PATHS_CORNER=$(call paths_corner,$(check)) PATHS_OUT=$(REPORT_DIR)/paths_$(mode)_$(check).tsv \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/path_groups.tcl > $(REPORT_DIR)/paths_$(mode)_$(check).log 2>&1 \
		|| { status=1; tail -n 3 $(REPORT_DIR)/paths_$(mode)_$(check).log; };)) \
	for mode in func shift; do \
	  $(PYTHON_EXE) scripts/path_groups.py --setup $(REPORT_DIR)/paths_$${mode}_setup.tsv \
	    --hold $(REPORT_DIR)/paths_$${mode}_hold.tsv $$(test $$mode = func && echo --memory-clocks) \
	    > $(REPORT_DIR)/path_groups_$$mode.rpt || status=1; \
	  cat $(REPORT_DIR)/path_groups_$$mode.rpt; \
	done; exit $$status

# every clock gate's SE on test_mode in the final netlist
CLOCK_GATE_COUNT ?= 1840
GATE_NETLIST ?= $(FLOW_FINAL)/$(TOP).v

.PHONY: gate-test-pins

gate-test-pins:
	mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) scripts/gate_test_pins.py $(GATE_NETLIST) --gates $(CLOCK_GATE_COUNT) \
		> $(REPORT_DIR)/gate_test_pins.rpt; status=$$?; cat $(REPORT_DIR)/gate_test_pins.rpt; exit $$status

# Enable setup slack of every clock gate at SS in the functional mode. A gate
# under the 90 ps rule is listed, and only a negative slack fails. The
# scheduler's OPEN destination gates are shown as a group, because synthesis
# left them under the rule.
ENABLES_DB ?= $(FLOW_RESULTS)/6_final.odb
ENABLES_SPEF ?= $(FLOW_RESULTS)/6_final.spef

.PHONY: gate-enables

gate-enables:
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/gate_enables.tsv $(REPORT_DIR)/gate_enables.rpt
	ENABLES_LIBS="$(strip $(call report_libs,SS))" ENABLES_DB=$(ENABLES_DB) ENABLES_SPEF=$(ENABLES_SPEF) \
	ENABLES_SDC=constraints/func.sdc ENABLES_CORNER=SS ENABLES_OUT=$(REPORT_DIR)/gate_enables.tsv \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/gate_enables.tcl > $(REPORT_DIR)/gate_enables.log 2>&1 \
		|| { tail -n 5 $(REPORT_DIR)/gate_enables.log; exit 1; }
	$(PYTHON_EXE) scripts/gate_enables.py $(REPORT_DIR)/gate_enables.tsv --rule 90 --count $(CLOCK_GATE_COUNT) \
		--group destination_gate > $(REPORT_DIR)/gate_enables.rpt; status=$$?; cat $(REPORT_DIR)/gate_enables.rpt; \
		exit $$status

# static drop of a sign-off run by layer, and a map of it, from the run folder IR_RUN
IR_RUN ?= $(BUILD_DIR)/signoff/$(TOP)
IR_DEF ?= $(firstword $(wildcard $(IR_RUN)/layout/final.def) $(FLOW_WORK)/final/$(TOP).def)
IR_SUPPLY ?= 0.7
IR_NETS ?= VDD VSS
IR_GROUND ?= VSS
IR_OUT ?= $(REPORT_DIR)/ir
IR_LEFS := $(addprefix $(REPORT_LEF_DIR)/,asap7_tech_1x_201209.lef fakeram7_256x256.lef fakeram_256x64.lef \
	fakeregfile_64x64.lef)
ir_volts = $(if $(filter $(1),$(IR_GROUND)),0,$(IR_SUPPLY))

.PHONY: ir-breakdown ir-picture

ir-breakdown:
	mkdir -p $(IR_OUT)
	status=0; $(foreach net,$(IR_NETS),\
	$(PYTHON_EXE) scripts/ir_breakdown.py --net $(net) --supply $(call ir_volts,$(net)) --nominal $(IR_SUPPLY) \
		--currents $(IR_RUN)/ir/$(net).current.csv --voltages $(IR_RUN)/ir/$(net).voltage.csv --def $(IR_DEF) \
		--lef $(IR_LEFS) --config signoff/$(TOP).toml > $(IR_OUT)/$(net).rst || status=1; \
	cat $(IR_OUT)/$(net).rst;) exit $$status

ir-picture:
	mkdir -p $(IR_OUT)
	$(foreach net,$(IR_NETS),\
	$(PYTHON_EXE) scripts/ir_picture.py --net $(net) --supply $(call ir_volts,$(net)) --nominal $(IR_SUPPLY) \
		--voltages $(IR_RUN)/ir/$(net).voltage.csv --def $(IR_DEF) --lef $(IR_LEFS) --out $(IR_OUT)/$(net).png \
		|| exit 1;)
