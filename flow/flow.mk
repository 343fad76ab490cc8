FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/figbird_wde/base
FLOW_NETLIST := $(or $(SYNTH_NETLIST),$(CURDIR)/build/synth/figbird_wde.v)
FLOW_SDC := $(CURDIR)/constraints/func.sdc
FLOW_SCRIPTS := $(addprefix $(CURDIR)/flow/,config.mk scan_swap.tcl tapcell.tcl pdn.tcl \
	scan_stitch.tcl repair_place.tcl report_place.tcl layer_rc.tcl)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# -o on the copied netlist and SDC keeps the stock flow from running its own
# synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check-floorplan layout-picture place-congestion place-early

floorplan: $(FLOW_WORK)/figbird_wde_floorplan.def
place: $(FLOW_WORK)/figbird_wde_placed.def

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/floorplan/floorplan.tcl: $(CURDIR)/flow/floorplan.py $(CURDIR)/flow/config.mk
	$(PYTHON_EXE) $(CURDIR)/flow/floorplan.py --config $(CURDIR)/flow/config.mk \
		--lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(dir $@)

$(FLOW_WORK)/floorplan/pins.tcl: $(FLOW_WORK)/floorplan/floorplan.tcl

$(FLOW_WORK)/figbird_wde_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/floorplan/floorplan.tcl $(FLOW_SCRIPTS)
	$(ORFS) clean_floorplan clean_place
	$(ORFS) floorplan
	$(ORFS) 2_floorplan.odb.def
	cp $(FLOW_RESULTS)/2_floorplan.odb.def $@

$(FLOW_WORK)/figbird_wde_placed.def: $(FLOW_WORK)/figbird_wde_floorplan.def $(FLOW_WORK)/floorplan/pins.tcl
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $@

check-floorplan: $(FLOW_WORK)/figbird_wde_placed.def
	$(PYTHON_EXE) scripts/check_floorplan.py --def $< --config flow/config.mk \
		--lef-dir $(FLOW_HOME)/platforms/asap7/lef

PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(PICTURE_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(PICTURE_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PICTURE_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PICTURE_LEF_DIR)/fakeram7_256x256.lef $(PICTURE_LEF_DIR)/fakeram_256x64.lef $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef

# drawn by the open tool, which reads the DEF
layout-picture: $(FLOW_WORK)/figbird_wde_placed.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(FLOW_WORK)/figbird_wde_placed.png \
	PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl

# global route of the placed design, for its overflow
place-congestion: $(FLOW_WORK)/figbird_wde_placed.def
	CONGESTION_DB=$(FLOW_RESULTS)/3_place.odb CONGESTION_REPORT=$(FLOW_WORK)/congestion.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(CURDIR)/flow/congestion.tcl | tee $(FLOW_WORK)/congestion.log

# constraints and taps on the placed design
place-early: $(FLOW_WORK)/figbird_wde_placed.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD_DIR)/signoff/early_placed -j 4
