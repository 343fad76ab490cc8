VIEWS_DIR := $(BUILD_DIR)/views
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# a database before the tree or before routing takes VIEWS_CLOCK_TREE=0 or VIEWS_WIRES=placed
VIEWS_CLOCK_TREE := 1
VIEWS_WIRES := routed

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(VIEWS_TECH_LEF) $(addprefix $(VIEWS_PLATFORM)/lef/, \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x256.lef fakeregfile_64x64.lef)

# liberty of one corner, the platform's lists in all three flavours
process_slow := SS
process_typical := TT
process_fast := FF
corner_libs = $(foreach vt,LVT SLVT RVT, \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_MACRO_LIBS)

# the memories have one view, which serves every corner
VIEWS_MACRO_LIBS := $(addprefix $(VIEWS_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram7_256x256.lib fakeregfile_64x64.lib)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/model_$(corner).rpt \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/check/netlist_$(mode)_$(corner).rpt))

# Each view names the last commit that changed a source of the layout or of
# the views, marked when the checkout holds changes to them that are not
# committed. A checkout without its history cannot name it and fails.
VIEWS_SOURCES := design.json rtl constraints tools/synth.tcl tools/tools.mk tools/layout.mk flow/flow.mk \
  flow/views.mk flow/views.tcl $(sort $(patsubst $(CURDIR)/%,%,$(filter $(CURDIR)/flow/%, \
  $(foreach stage,floorplan place cts route eco final,$(STAGE_INPUTS_$(stage))))))
views_source = $(shell commit=$$(git log -1 --format=%H -- $(VIEWS_SOURCES) | cut -c1-12); \
  test -n "$$commit" || exit 1; \
  if test -n "$$(git status --porcelain -- $(VIEWS_SOURCES))"; then echo "$$commit-modified"; else echo $$commit; fi)

# A failed session leaves no output behind, so that make runs it again.
views_log = $(VIEWS_DIR)/logs/$(1).log
views_run = @echo "$(strip $(3)) $(1), log in $(views_log)"; rm -f $(4); \
  source="$(views_source)"; test -n "$$source" || { echo "no commit found for the views' sources"; exit 1; }; \
  VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(TOP) VIEWS_SOURCE=$$source $(2) \
  $(OPENROAD_EXE) -exit -no_init -threads 4 $(3) > $(views_log) 2>&1 \
  || { tail -n 20 $(views_log); rm -f $(4); exit 1; }

.PHONY: views

# every view read back, and clock-to-output falling from the slow corner to the fast one
views: $(VIEWS) $(VIEWS_CHECKS)
	$(call views_run,check_compare,VIEWS_PART=compare VIEWS_CORNERS="$(VIEWS_CORNERS)", \
	  flow/views_check.tcl,$(VIEWS_DIR)/check/compare.rpt)
	cat $(VIEWS_DIR)/check/netlist_*.rpt $(VIEWS_DIR)/check/compare.rpt

# abstract and netlist
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(FINAL_DB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/check
	$(call views_run,abstract,VIEWS_PART=abstract VIEWS_DB=$(FINAL_DB), \
	  flow/views.tcl,$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v)

# timing model and parasitics, one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DB) $(VIEWS_DIR)/timing_model.sdc flow/views.tcl
	$(call views_run,corner_$*,VIEWS_PART=corner VIEWS_CORNER=$* VIEWS_DB=$(FINAL_DB) \
	  VIEWS_LIBS="$(call corner_libs,$(process_$*))" VIEWS_SDC=$(VIEWS_DIR)/timing_model.sdc \
	  VIEWS_RC=$(VIEWS_PLATFORM)/setRC.tcl VIEWS_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEWS_WIRES=$(VIEWS_WIRES), \
	  flow/views.tcl,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef)

# The models are written without the input drivers, which name a slow-corner
# cell. A model writer that counts the clock port's driver adds its delay into
# every arc.
$(VIEWS_DIR)/timing_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/check
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.tmp
	! grep -n 'set_driving_cell' $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	source="$(views_source)"; test -n "$$source" || { echo "no commit found for the views' sources"; exit 1; }; \
	{ echo "# $(TOP) constraints of the $* mode, copied by flow/views.mk from $< of commit $$source"; \
	  echo "# (the procedures that it sources come with the sign-off command)"; cat $<; } > $@.tmp
	mv $@.tmp $@

# read back
$(VIEWS_DIR)/check/model_%.rpt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef flow/views_check.tcl
	$(call views_run,check_model_$*,VIEWS_PART=model VIEWS_CORNER=$* VIEWS_TECH_LEF=$(VIEWS_TECH_LEF), \
	  flow/views_check.tcl,$@)

$(VIEWS_DIR)/check/netlist_%.rpt: $(VIEWS) flow/views_check.tcl
	$(call views_run,check_netlist_$*,VIEWS_PART=netlist VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
	  VIEWS_LIBS="$(call corner_libs,$(process_$(lastword $(subst _, ,$*))))" \
	  VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEWS_WIRES=$(VIEWS_WIRES), \
	  flow/views_check.tcl,$@)

# clock latency at the registers of each interface, from the netlist,
# parasitics and constraints of the views, one session a corner
VIEWS_LATENCY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/port_latency_$(corner).tsv)

.PHONY: port-latency

port-latency: $(VIEWS_LATENCY)
	$(PYTHON_EXE) scripts/port_latency.py $^ > $(VIEWS_DIR)/check/port_latency.rpt; \
	  status=$$?; cat $(VIEWS_DIR)/check/port_latency.rpt; exit $$status

$(VIEWS_DIR)/check/port_latency_%.tsv: $(VIEWS) scripts/port_latency.tcl
	@echo "port latency $*, log in $(VIEWS_DIR)/logs/port_latency_$*.log"; rm -f $@
	LATENCY_LIBS="$(call corner_libs,$(process_$*))" LATENCY_LEFS="$(VIEWS_CELL_LEFS)" \
	LATENCY_NETLIST=$(VIEWS_DIR)/$(TOP).v LATENCY_TOP=$(TOP) LATENCY_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	LATENCY_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc LATENCY_CORNER=$* LATENCY_OUT=$@.tmp \
	LATENCY_GROUPS="axi_ desc_ ahb_ pt_ port_" \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/port_latency.tcl > $(VIEWS_DIR)/logs/port_latency_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/port_latency_$*.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# signal pins of the final layout by edge
.PHONY: pin-map

pin-map: $(FLOW_FINAL)/$(TOP).def
	mkdir -p $(VIEWS_DIR)/check
	$(PYTHON_EXE) scripts/pin_map.py --def $< > $(VIEWS_DIR)/check/pin_map.rpt; \
	  status=$$?; cat $(VIEWS_DIR)/check/pin_map.rpt; exit $$status
