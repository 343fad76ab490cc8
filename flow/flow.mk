FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/figbird_wde/base
FLOW_FINAL := $(FLOW_WORK)/final
FLOW_NETLIST := $(or $(SYNTH_NETLIST),$(CURDIR)/build/synth/figbird_wde.v)
FLOW_SDC := $(CURDIR)/constraints/func.sdc
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Hold repair alone may take the delay cells, which give about twice the
# delay of BUFx2 for the same area at FF. Other repairs took them for
# buffers once allowed, and SS setup at the routed stage fell from +44.9 to
# +5.3 ps.
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# threads: placement as recorded in its runs, the later stages on more cores
PLACE_CORES := 4
ROUTE_CORES := 8

# -o on the copied netlist and SDC keeps the stock flow from running its own
# synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# A stage is redone when the content of its inputs changes, not their dates:
# each depends on a checksum list that is rewritten only when a sum differs.
FLOW_STAMPS := $(FLOW_WORK)/stamps
STAGE_INPUTS_floorplan := $(FLOW_NETLIST) $(FLOW_SDC) $(addprefix $(CURDIR)/flow/,flow.mk config.mk floorplan.py \
	scan_swap.tcl tapcell.tcl pdn.tcl layer_rc.tcl) $(CURDIR)/tools/layout_options.tcl
STAGE_INPUTS_place := $(addprefix $(CURDIR)/flow/,scan_stitch.tcl repair_place.tcl place_finish.tcl report_place.tcl)
STAGE_INPUTS_cts := $(FLOW_SDC) $(CURDIR)/constraints/shift.sdc \
	$(addprefix $(CURDIR)/flow/,config_route.mk macro_liberty.py clock_gates.tcl scan_reorder.tcl test_trees.tcl \
	clock_finish.tcl shift_hold.tcl) $(CURDIR)/tools/layout.mk
STAGE_INPUTS_route := $(CURDIR)/flow/config_route.mk $(CURDIR)/flow/global_route_hold.tcl $(CURDIR)/tools/layout.mk
STAGE_INPUTS_eco := $(FLOW_SDC) $(CURDIR)/constraints/shift.sdc $(CURDIR)/flow/eco_fix.tcl $(CURDIR)/flow/eco_hold.tcl \
	$(CURDIR)/flow/pin_metal.tcl \
	$(CURDIR)/tools/layout.mk
STAGE_INPUTS_final := $(CURDIR)/flow/layer_rc.tcl

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the checksum of the floorplan's inputs needs the synthesized netlist
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_NETLIST)

FORCE:

.PHONY: floorplan place cts route eco final check-floorplan layout-picture final-picture place-congestion place-early FORCE

floorplan: $(FLOW_WORK)/figbird_wde_floorplan.def
place: $(FLOW_WORK)/figbird_wde_placed.def
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_FINAL)/figbird_wde.def

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/floorplan/floorplan.tcl: $(CURDIR)/flow/floorplan.py $(CURDIR)/flow/config.mk
	$(PYTHON_EXE) $(CURDIR)/flow/floorplan.py --config $(CURDIR)/flow/config.mk \
		--lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(dir $@)

$(FLOW_WORK)/floorplan/pins.tcl: $(FLOW_WORK)/floorplan/floorplan.tcl

$(FLOW_WORK)/figbird_wde_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/floorplan/floorplan.tcl $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan clean_place
	$(ORFS) NUM_CORES=$(PLACE_CORES) floorplan
	$(ORFS) 2_floorplan.odb.def
	cp $(FLOW_RESULTS)/2_floorplan.odb.def $@

$(FLOW_WORK)/figbird_wde_placed.def: $(FLOW_WORK)/figbird_wde_floorplan.def $(FLOW_WORK)/floorplan/pins.tcl $(FLOW_STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) NUM_CORES=$(PLACE_CORES) place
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
	PICTURE_WIDTH=900 PICTURE_DENSITY=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl

final-picture: $(FLOW_FINAL)/figbird_wde.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(FLOW_FINAL)/figbird_wde.png \
	PICTURE_WIDTH=900 PICTURE_DENSITY=0 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl

# global route of the placed design, for its overflow
place-congestion: $(FLOW_WORK)/figbird_wde_placed.def
	CONGESTION_DB=$(FLOW_RESULTS)/3_place.odb CONGESTION_REPORT=$(FLOW_WORK)/congestion.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(OPENROAD_EXE) -exit -no_init -threads 4 $(CURDIR)/flow/congestion.tcl | tee $(FLOW_WORK)/congestion.log

# constraints and taps on the placed design
place-early: $(FLOW_WORK)/figbird_wde_placed.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD_DIR)/signoff/early_placed -j 4

# clock trees, timing repair and hold repair; the flow's copy of the
# constraints leaves scan_en and test_mode free, so that repair also covers
# the shift paths and buffers the test_mode net, and a second hold repair
# runs in the shift mode
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/figbird_wde_placed.def $(FLOW_STAMPS)/cts.sum
	$(PYTHON_EXE) flow/macro_liberty.py --delay-ns 0.035 --out $(FLOW_WORK)/macro_lib \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)
	sed '/set_case_analysis 0 \[get_ports \(scan_en\|test_mode\)\]/d' $(FLOW_SDC) > $(FLOW_WORK)/func_scan_free.sdc
	! grep -q 'get_ports \(scan_en\|test_mode\)\]$$' $(FLOW_WORK)/func_scan_free.sdc
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) TREE_MACRO_LIBS=$(FLOW_WORK)/macro_lib do-cts
	SLOW_LIBS="$(call report_libs,SS)" FAST_LIBS="$(call report_libs,FF)" TREE_DB=$@ \
	SHIFT_SDC=$(CURDIR)/constraints/shift.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" HOLD_SLACK_MARGIN=10 \
	$(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_CORES) $(CURDIR)/flow/shift_hold.tcl \
		> $(FLOW_WORK)/logs/asap7/figbird_wde/base/4_2_shift_hold.log 2>&1 \
		|| { tail -n 20 $(FLOW_WORK)/logs/asap7/figbird_wde/base/4_2_shift_hold.log; exit 1; }

# global route with repair, detailed route and filler cells
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(ORFS) clean_route clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc

# On the routed database: the scan chain ends and the memory clock pins
# (flow/eco_fix.tcl), then hold repair at FF in a session for each mode,
# slew repair at SS, and where these changed the layout setup and slew at SS
# and hold at FF checked, and last a wire under the pins of unconnected
# inputs. The final stage reads
# its result as the routed database.
ECO_LOGS := $(FLOW_WORK)/logs/asap7/figbird_wde/base
ECO_WORK := $(FLOW_WORK)/eco
eco_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_DRC=$(ECO_WORK)/$(2)_drc.rpt \
	ECO_SPEF=$(ECO_WORK)/$(2).spef $(1) \
	$(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_CORES) $(CURDIR)/flow/$(or $(3),eco_hold).tcl > $(ECO_LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(ECO_LOGS)/$(2).log; exit 1; }

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sum
	rm -rf $(ECO_WORK) $@ $(FLOW_RESULTS)/5_4_eco_*.odb $(ECO_LOGS)/5_4_eco_*.log
	mkdir -p $(ECO_WORK)
	$(call eco_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_SKEW_AIM=70 ECO_INSERTION_AIM=344 \
		ECO_DB=$< ECO_OUT=$(FLOW_RESULTS)/5_4_eco_fix.odb,5_4_eco_fix,eco_fix)
	$(call eco_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=min \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_fix.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_func.odb,5_4_eco_func)
	$(call eco_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift ECO_SIDE=min \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_func.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_shift.odb,5_4_eco_shift)
	$(call eco_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=slew \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_shift.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_slew.odb,5_4_eco_slew)
	if ! cmp -s $< $(FLOW_RESULTS)/5_4_eco_slew.odb; then \
	  $(call eco_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=max ECO_LIMIT=0 \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_slew.odb,5_4_eco_setup_func) && \
	  $(call eco_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=slew \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_slew.odb,5_4_eco_slew_func) && \
	  $(call eco_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=min ECO_LIMIT=0 \
		ECO_DB=$(FLOW_RESULTS)/5_4_eco_slew.odb,5_4_eco_hold_func) && \
	  $(call eco_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift ECO_SIDE=min \
		ECO_LIMIT=0 ECO_DB=$(FLOW_RESULTS)/5_4_eco_slew.odb,5_4_eco_hold_shift); \
	fi
	$(call eco_session,ECO_DB=$(FLOW_RESULTS)/5_4_eco_slew.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_pins.odb,5_4_eco_pins,pin_metal)
	rm -f $(ECO_WORK)/*.spef $(FLOW_RESULTS)/5_4_eco_fix.odb $(FLOW_RESULTS)/5_4_eco_func.odb $(FLOW_RESULTS)/5_4_eco_shift.odb \
		$(FLOW_RESULTS)/5_4_eco_slew.odb
	grep -h 'FLW-09[78]\|FLW-0932' $(ECO_LOGS)/5_4_eco_*.log
	mv $(FLOW_RESULTS)/5_4_eco_pins.odb $@
	touch $@

# Final database, DEF, netlist, SPEF and GDS. The stock gds target would
# follow the stock flow's file dates back to the floorplan and could rebuild
# the routed database around the hold repair, so the merge runs as do-gds.
$(FLOW_FINAL)/figbird_wde.def: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sum
	$(ORFS) clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_FINAL)/figbird_wde.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/figbird_wde.v
	cp $(FLOW_RESULTS)/6_final.def $@

-include flow/reports.mk
-include flow/views.mk
