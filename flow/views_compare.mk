VIEWS_COMPARE_VIEWS ?= $(VIEWS_DIR)
VIEWS_COMPARE_DIR ?= $(VIEWS_DIR)/compare

# Both sides read the constraints that the models were written with. They
# have no input drivers, so the ports of both see the same slew.
VIEWS_COMPARE_SDC := $(VIEWS_COMPARE_VIEWS)/timing_model.sdc

# The bound covers the clock-to-output tables, which are read between their
# load points of 5.76 and 46.08 fF at the 10 fF output load (up to 1.1 ps off
# the netlist at any corner of route_8). Setup and hold tables are read at
# their zero-slew corner and agree within 0.2 ps.
VIEWS_COMPARE_BOUND := 2

VIEWS_COMPARE_SLACKS := $(foreach corner,$(VIEWS_CORNERS), \
  $(VIEWS_COMPARE_DIR)/flat_$(corner).rpt $(VIEWS_COMPARE_DIR)/model_$(corner).rpt)

# one session a corner and a side; a failed session leaves no output
views_compare_log = $(dir $(1))logs/$(basename $(notdir $(1))).log
views_compare_run = @echo "$(2) $(3), log in $(call views_compare_log,$(4))"; \
  mkdir -p $(dir $(4))logs; rm -f $(4); \
  VIEWS_COMPARE_SIDE=$(2) VIEWS_CORNER=$(3) VIEWS_COMPARE_OUT=$(4) VIEWS_DIR=$(VIEWS_COMPARE_VIEWS) \
  VIEWS_TOP=$(TOP) VIEWS_SDC=$(VIEWS_COMPARE_SDC) $(1) \
  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/views_compare.tcl > $(call views_compare_log,$(4)) 2>&1 \
  || { tail -n 20 $(call views_compare_log,$(4)); rm -f $(4); exit 1; }

.PHONY: views-compare views-compare-bad

views-compare: $(VIEWS_COMPARE_SLACKS) scripts/views_compare.py
	$(PYTHON_EXE) scripts/views_compare.py --dir $(VIEWS_COMPARE_DIR) --corners $(VIEWS_CORNERS) \
	  --bound $(VIEWS_COMPARE_BOUND) > $(VIEWS_COMPARE_DIR)/compare.rpt; \
	  status=$$?; cat $(VIEWS_COMPARE_DIR)/compare.rpt; exit $$status

$(VIEWS_COMPARE_DIR)/flat_%.rpt: $(VIEWS_COMPARE_VIEWS)/$(TOP).v $(VIEWS_COMPARE_VIEWS)/$(TOP)_%.spef \
  $(VIEWS_COMPARE_SDC) scripts/views_compare.tcl
	$(call views_compare_run,VIEWS_LIBS="$(call corner_libs,$(process_$*))",flat,$*,$@)

$(VIEWS_COMPARE_DIR)/model_%.rpt: $(VIEWS_COMPARE_VIEWS)/$(TOP)_%.lib $(VIEWS_COMPARE_SDC) scripts/views_compare.tcl
	$(call views_compare_run,VIEWS_COMPARE_MODEL=$<,model,$*,$@)

# A slow view with 20 ps more setup on one AXI data pin must fail the
# comparison in the axi group, and in no other.
VIEWS_COMPARE_BAD := $(VIEWS_COMPARE_DIR)/bad

views-compare-bad: $(VIEWS_COMPARE_DIR)/flat_slow.rpt $(VIEWS_COMPARE_VIEWS)/$(TOP)_slow.lib tests/cases/liberty_arc_change.py
	rm -rf $(VIEWS_COMPARE_BAD)
	mkdir -p $(VIEWS_COMPARE_BAD)
	$(PYTHON_EXE) tests/cases/liberty_arc_change.py $(VIEWS_COMPARE_VIEWS)/$(TOP)_slow.lib $(VIEWS_COMPARE_BAD)/$(TOP)_slow.lib \
	  --pin 'axi_rdata[0]' --timing-type setup_rising --add 20
	cp $(VIEWS_COMPARE_DIR)/flat_slow.rpt $(VIEWS_COMPARE_BAD)/
	$(call views_compare_run,VIEWS_COMPARE_MODEL=$(VIEWS_COMPARE_BAD)/$(TOP)_slow.lib,model,slow,$(VIEWS_COMPARE_BAD)/model_slow.rpt)
	! $(PYTHON_EXE) scripts/views_compare.py --dir $(VIEWS_COMPARE_BAD) --corners slow --bound $(VIEWS_COMPARE_BOUND) \
	  > $(VIEWS_COMPARE_BAD)/compare.rpt
	cat $(VIEWS_COMPARE_BAD)/compare.rpt
	grep -q '^FAIL slow axi input setup: axi_rdata\[0\] differs by ' $(VIEWS_COMPARE_BAD)/compare.rpt
	! grep '^FAIL' $(VIEWS_COMPARE_BAD)/compare.rpt | grep -v '^FAIL slow axi input setup: '
