GATESYN := gatesyn
GATESYN_VERSION := 0.19.0
EQCHECK := eqcheck
EQCHECK_VERSION := 0.14.0
LAYPNR := laypnr
LAYPNR_VERSION := 0.25.0
POPPY := poppy
POPPY_VERSION := 2026-12-14

# the stock layout flow runs the router in place of openroad
OPENROAD_EXE := $(shell command -v $(LAYPNR))

include tools/layout.mk

# slow corner cells with lvt first, then the macros, whose liberty is in ns
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STDCELL_LIBS := $(foreach vt,LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram7_256x256.lib fakeregfile_64x64.lib)

# placement repair may also take the RVT flavour of a logic cell
PLACED_LIBS := $(STDCELL_LIBS) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) constraints/func.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	STDCELL_LIBS="$(STDCELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES)

# equivalence of the synthesized netlist with the rtl
EQUIV_DIR := $(BUILD_DIR)/equiv

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIBS) $(MACRO_LIBS)) --threads 4 \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/
	python3 tools/equiv_job.py --design design.json --folder $(EQUIV_DIR) --netlist $(notdir $(SYNTH_NETLIST)) \
	  $(addprefix --lib ,$(STDCELL_LIBS) $(MACRO_LIBS)) --constant scan_en=0 --budget 600 --threads 4
	cd -P $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

# equivalence of the placed netlist with the rtl
EQUIV_PLACED_DIR := $(BUILD_DIR)/equiv_placed
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

# the chains drive scan_out, which the rtl ties low, so both sides leave it out
equiv-placed:
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(EQUIV_PLACED_DIR)/in/$(TOP)_placed.v \
	  $(LAYPNR) -exit -no_init -threads 4 tools/placed_netlist.tcl
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIBS) $(MACRO_LIBS)) --threads 4 \
	  --remove-port scan_out --findings $(EQUIV_PLACED_DIR)/in/ref.findings -o $(EQUIV_PLACED_DIR)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_DIR)/in/
	python3 tools/equiv_job.py --design design.json --folder $(EQUIV_PLACED_DIR) --netlist $(TOP)_placed.v \
	  $(addprefix --lib ,$(PLACED_LIBS) $(MACRO_LIBS)) --constant scan_en=0 --remove-port scan_out --budget 600 --threads 4
	cd -P $(EQUIV_PLACED_DIR) && $(EQCHECK) --config job.yaml

# Equivalence of the synthesized netlist with an earlier release's RTL, each
# clock gate taken as the enable of the registers behind it. The earlier RTL
# is taken from its commit, so the check needs the repository's history.
PREVIOUS_RTL_COMMIT ?= eae3a7a
EQUIV_PREVIOUS_DIR := $(BUILD_DIR)/equiv_previous

equiv-previous: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_PREVIOUS_DIR)
	mkdir -p $(EQUIV_PREVIOUS_DIR)/in $(EQUIV_PREVIOUS_DIR)/previous
	git archive $(PREVIOUS_RTL_COMMIT) rtl design.json | tar -x -C $(EQUIV_PREVIOUS_DIR)/previous
	cd $(EQUIV_PREVIOUS_DIR)/previous && $(GATESYN) ref --top $(TOP) \
	  $(addprefix --lib ,$(STDCELL_LIBS) $(MACRO_LIBS)) --threads 4 --findings ../in/ref.findings -o ../in/ref.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	cp $(SYNTH_NETLIST) $(EQUIV_PREVIOUS_DIR)/in/
	python3 tools/equiv_job.py --design design.json --folder $(EQUIV_PREVIOUS_DIR) --netlist $(notdir $(SYNTH_NETLIST)) \
	  $(addprefix --lib ,$(STDCELL_LIBS) $(MACRO_LIBS)) --constant scan_en=0 --constant test_mode=0 \
	  --clock-gates-as-enables --budget $(EQUIV_PREVIOUS_BUDGET) --threads 4
	cd -P $(EQUIV_PREVIOUS_DIR) && $(EQCHECK) --config job.yaml

EQUIV_PREVIOUS_BUDGET ?= 1800

# installed versions against those above
tools-check:
	$(call tool_version,$(GATESYN) --version,$(GATESYN_VERSION))
	$(call tool_version,$(EQCHECK) --version,$(EQCHECK_VERSION))
	$(call tool_version,$(LAYPNR) --version,$(LAYPNR_VERSION))
	$(call tool_version,$(POPPY) --version,$(POPPY_VERSION))

tool_version = @$(1) 2>&1 | head -n 1 | grep -qw -- '$(2)' || { echo "$(firstword $(1)) $(2) expected, found: $$($(1) 2>&1 | head -n 1)"; exit 1; }

.PHONY: equiv equiv-placed equiv-previous tools-check
include tools/netlist_sim.mk
