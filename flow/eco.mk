# what an ECO supplies
ECO_NAME ?=
ECO_PATCHES ?=
ECO_DESIGN ?= eco/$(TOP)_$(ECO_NAME).json
ECO_SIGNOFF ?= signoff/$(TOP)_$(ECO_NAME).toml

# The change is made on the routed database in this flow folder. By default
# that is the layout that make builds from this checkout, so rtl/, tb/ and
# the layout scripts must stay those of the released layout, and the change
# lives only in the patches.
ECO_BASE ?= $(FLOW_WORK)
ECO_BASE_RESULTS = $(ECO_BASE)/results/asap7/figbird_wde/base
ECO_BASE_FINAL = $(ECO_BASE)/final

ECO_TARGETS := eco-src eco-synth eco-patch eco-layout eco-final eco-views eco-picture eco-bench eco-signoff

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_NAME)),)

$(ECO_TARGETS):
	@echo "$@ needs ECO_NAME, ECO_PATCHES and the ECO's design file and sign-off configuration (flow/eco.mk)"; exit 1

else

ECO_DIR := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/figbird_wde/base
ECO_FLOW_LOGS := $(ECO_FLOW)/logs/asap7/figbird_wde/base
ECO_FINAL := $(ECO_FLOW)/final
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_SOURCES := $(ECO_PATCHES) $(ECO_DESIGN) flow/eco.mk flow/eco_change.tcl flow/eco_patch.py

# The project's own targets run on the patched copy and the ECO's layout
# through a second make on the ECO's folder. It never builds the ECO layout
# itself, and ECO_NAME is cleared there so that these rules stay out of it.
ECO_MAKE_SOURCES = $(MAKE) --no-print-directory ECO_NAME= BUILD_DIR=$(ECO_DIR) FLOW_WORK=$(ECO_FLOW) \
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_DESIGN=$(ECO_DESIGN) \
	VIEWS_SOURCES="$(VIEWS_SOURCES) $(ECO_SOURCES)"
ECO_MAKE = $(ECO_MAKE_SOURCES) -o $(ECO_NETLIST) -o $(ECO_FINAL)/$(TOP).def

# patched copy of the rtl and the bench
$(ECO_STAMPS)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(ECO_PATCHES) $(ECO_DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# synthesis follows the patched rtl's content, not a change of the bench
$(ECO_STAMPS)/rtl.sum: $(ECO_SRC)/patched
	@sha256sum $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_STAMPS)/rtl.sum tools/synth.tcl constraints/func.sdc
	$(ECO_MAKE_SOURCES) synth

eco-synth: $(ECO_NETLIST)

# netlist difference in the functional mode
$(ECO_DIR)/patch.tcl: $(ECO_BASE_FINAL)/$(TOP).def $(ECO_NETLIST) flow/eco_patch.py
	python3 flow/eco_patch.py --base $(ECO_BASE_FINAL)/$(TOP).v --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(call corner_libs,SS)) --constant scan_en=0 --constant test_mode=0 \
	  --ignore-port 'scan_out*' --prefix $(ECO_NAME) --tcl $@.new --report $(ECO_DIR)/patch.rpt
	mv $@.new $@

eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_STAMPS)/change.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/eco_change.tcl flow/eco_hold.tcl $(FLOW_SDC) constraints/shift.sdc tools/layout.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

change_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DRC=$(ECO_FLOW)/eco/$(2)_drc.rpt ECO_SPEF=$(ECO_FLOW)/eco/$(2).spef $(1) \
	$(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_CORES) $(CURDIR)/flow/$(3).tcl > $(ECO_FLOW_LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(ECO_FLOW_LOGS)/$(2).log; exit 1; }

# Setup at SS and hold at FF and TT in both modes are each checked in a
# session of their own, which stops the stage on a negative slack.
$(ECO_RESULTS)/5_route.odb: $(ECO_BASE_FINAL)/$(TOP).def $(ECO_DIR)/patch.tcl $(ECO_STAMPS)/change.sum
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW)/eco
	$(call change_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_DB=$(ECO_BASE_RESULTS)/6_final.odb \
		ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_OUT=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_change,eco_change)
	$(call change_session,ECO_LIBS="$(call report_libs,SS)" ECO_SDC=$(FLOW_SDC) ECO_MODE=func ECO_SIDE=max ECO_LIMIT=0 \
		ECO_DB=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_setup_func,eco_hold)
	$(call change_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_MODE=func \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_hold_func_FF,eco_hold)
	$(call change_session,ECO_LIBS="$(call report_libs,FF)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_hold_shift_FF,eco_hold)
	$(call change_session,ECO_LIBS="$(call report_libs,TT)" ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_MODE=func \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_hold_func_TT,eco_hold)
	$(call change_session,ECO_LIBS="$(call report_libs,TT)" ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_MODE=shift \
		ECO_SIDE=min ECO_LIMIT=0 ECO_DB=$(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb,5_4_$(ECO_NAME)_hold_shift_TT,eco_hold)
	grep -h 'FLW-09[78][0-9]' $(ECO_FLOW_LOGS)/5_4_$(ECO_NAME)_*.log
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/4_1_pre_hold.odb $(ECO_RESULTS)/4_1_pre_hold.odb
	cp $(ECO_BASE)/figbird_wde_floorplan.def $(ECO_FLOW)/figbird_wde_floorplan.def
	mv $(ECO_RESULTS)/5_4_$(ECO_NAME)_change.odb $@

eco-layout: $(ECO_RESULTS)/5_route.odb

ORFS_ECO = $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

# final database, DEF, netlist, SPEF and GDS of the ECO layout
$(ECO_FINAL)/$(TOP).def: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) NUM_CORES=$(ROUTE_CORES) do-finish
	$(ORFS_ECO) NUM_CORES=$(ROUTE_CORES) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.def $@

eco-final: $(ECO_FINAL)/$(TOP).def

eco-views: eco-final
	$(ECO_MAKE) views

# new cells highlighted
eco-picture: $(ECO_FINAL)/$(TOP).def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ECO_FINAL)/$(TOP).png PICTURE_HIGHLIGHT="$(ECO_NAME)_*" \
	PICTURE_WIDTH=900 PICTURE_DENSITY=0 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl

# the function checks of the ECO's configuration on the patched copy
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/signoff/$(ECO_NAME)_bench -j 4

# the sign-off command on the ECO's configuration, then the project's checks
# on the ECO layout
eco-signoff: eco-views
	signoff run $(ECO_SIGNOFF) --out $(ECO_DIR)/signoff/$(TOP)_$(ECO_NAME) -j 4 $(SIGNOFF_FLAGS); \
	status=$$?; $(ECO_MAKE) -k reports handoff scan-shift reset-x || status=1; exit $$status

endif
