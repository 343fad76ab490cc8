# Release 1.1: a functional change made as an ECO on the routed database of
# release 1.0. The RTL and bench changes are patches in eco/, applied to a
# copy under build/eco1; release 1.0's sources and scripts are not changed, so
# make still builds its layout. The ECO's own build folder mirrors build/, so
# the project's checks run on the ECO layout through a second make.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_DESIGN := eco/figbird_wde_eco1.json
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/figbird_wde/base
ECO1_LOGS := $(ECO1_FLOW)/logs/asap7/figbird_wde/base
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v
ECO1_PREFIX := eco1
ECO1_SOURCES := eco flow/eco1.mk flow/eco1.tcl flow/eco_patch.py

# the same make on the patched copy and the ECO's folder; the ECO layout is
# built here, never by the release 1.0 rules
ECO1_MAKE_SOURCES = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) FLOW_WORK=$(ECO1_FLOW) \
	RTL_FILES="$(ECO1_RTL_FILES)" BENCH_DESIGN=$(ECO1_DESIGN) \
	VIEWS_SOURCES="$(VIEWS_SOURCES) $(ECO1_SOURCES)"
ECO1_MAKE = $(ECO1_MAKE_SOURCES) -o $(ECO1_NETLIST) -o $(ECO1_FINAL)/$(TOP).def

.PHONY: eco1-src eco1-synth eco1-patch eco1-layout eco1 eco1-views eco1-picture

# patched copy of the RTL and the bench
$(ECO1_STAMPS)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(ECO1_PATCHES) $(ECO1_DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/patched

# synthesis follows the patched RTL's content, not a change of the bench
$(ECO1_STAMPS)/rtl.sum: $(ECO1_SRC)/patched
	@sha256sum $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_NETLIST): $(ECO1_STAMPS)/rtl.sum tools/synth.tcl constraints/func.sdc
	$(ECO1_MAKE_SOURCES) synth

eco1-synth: $(ECO1_NETLIST)

# Netlist difference between the routed netlist of release 1.0 and the
# synthesis of the patched RTL, in the functional mode.
$(ECO1_DIR)/patch.tcl: $(FLOW_FINAL)/$(TOP).def $(ECO1_NETLIST) flow/eco_patch.py
	python3 flow/eco_patch.py --base $(FLOW_FINAL)/$(TOP).v --new $(ECO1_NETLIST) \
	  $(addprefix --lib ,$(call corner_libs,SS)) --constant scan_en=0 --constant test_mode=0 \
	  --ignore-port 'scan_out*' --prefix $(ECO1_PREFIX) --tcl $@.new --report $(ECO1_DIR)/patch.rpt
	mv $@.new $@

eco1-patch: $(ECO1_DIR)/patch.tcl

$(ECO1_STAMPS)/eco.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/eco1.tcl flow/eco_hold.tcl $(FLOW_SDC) constraints/shift.sdc tools/layout.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DRC=$(ECO1_FLOW)/eco/$(2)_drc.rpt ECO_SPEF=$(ECO1_FLOW)/eco/$(2).spef $(1) \
	$(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_CORES) $(CURDIR)/flow/$(3).tcl > $(ECO1_LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(ECO1_LOGS)/$(2).log; exit 1; }

# The change on release 1.0's final database, then setup at SS and hold at
# FF and TT in both modes, each in a session of its own, which stop the
# stage on a negative slack.
$(ECO1_RESULTS)/5_route.odb: $(FLOW_FINAL)/$(TOP).def $(ECO1_DIR)/patch.tcl $(ECO1_STAMPS)/eco.sum
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_FLOW)/eco
	$(call eco1_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_DB=$(FLOW_RESULTS)/6_final.odb \
		ECO_PATCH=$(ECO1_DIR)/patch.tcl ECO_OUT=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_change,eco1)
	$(call eco1_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=max ECO_LIMIT=0 \
		ECO_DB=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_setup_func,eco_hold)
	$(call eco1_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_MODE=func \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_hold_func_FF,eco_hold)
	$(call eco1_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_hold_shift_FF,eco_hold)
	$(call eco1_session,ECO_LIBS="$(call report_libs,TT)" ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_MODE=func \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_hold_func_TT,eco_hold)
	$(call eco1_session,ECO_LIBS="$(call report_libs,TT)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO1_RESULTS)/5_4_eco1_change.odb,5_4_eco1_hold_shift_TT,eco_hold)
	grep -h 'FLW-09[78][0-9]' $(ECO1_LOGS)/5_4_eco1_*.log
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/4_1_pre_hold.odb $(ECO1_RESULTS)/4_1_pre_hold.odb
	cp $(FLOW_WORK)/figbird_wde_floorplan.def $(ECO1_FLOW)/figbird_wde_floorplan.def
	mv $(ECO1_RESULTS)/5_4_eco1_change.odb $@

eco1-layout: $(ECO1_RESULTS)/5_route.odb

ORFS_ECO1 = $(MAKE) --no-print-directory -C $(ECO1_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_FLOW) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(ECO1_RESULTS)/1_2_yosys.v -o $(ECO1_RESULTS)/1_2_yosys.sdc

# final database, DEF, netlist, SPEF and GDS of the ECO layout
$(ECO1_FINAL)/$(TOP).def: $(ECO1_RESULTS)/5_route.odb
	$(ORFS_ECO1) NUM_CORES=$(ROUTE_CORES) do-finish
	$(ORFS_ECO1) NUM_CORES=$(ROUTE_CORES) do-gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(TOP).gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/$(TOP).v
	cp $(ECO1_RESULTS)/6_final.def $@

eco1: $(ECO1_FINAL)/$(TOP).def

# hand-off views of the ECO layout
eco1-views: eco1
	$(ECO1_MAKE) views

# the ECO layout with the new cells highlighted
eco1-picture: $(ECO1_FINAL)/$(TOP).def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ECO1_FINAL)/$(TOP).png PICTURE_HIGHLIGHT="$(ECO1_PREFIX)_*" \
	PICTURE_WIDTH=900 PICTURE_DENSITY=0 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl
