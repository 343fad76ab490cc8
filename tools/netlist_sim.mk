NETLIST ?= $(BUILD_DIR)/flow/final/$(TOP).v
NETLIST_SIM_DIR := $(BUILD_DIR)/netlist_sim
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_TIMEOUT ?= 900
SCAN_FAULT ?= scan-enable
RESET_FAULT_PORT ?= desc_ready

# cell models, renamed for each threshold flavour outside the checkout
ASAP7_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog
NETLIST_SIM_CELLS := $(NETLIST_SIM_DIR)/asap7_cells.v
NETLIST_SIM_MACROS := $(ASAP7_VERILOG_DIR)/fakeram_256x64.v $(ASAP7_VERILOG_DIR)/fakeram7_256x256.v \
	$(CURDIR)/models/fakeregfile_64x64.v

$(NETLIST_SIM_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(ASAP7_VERILOG_DIR)/stdcell --out $@

# the simulator's run in folder $(2), with the SRAM models' warnings counted
POPPY_NETLIST_SIM = cd $(2) && timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim $(CURDIR)/tb/netlist/$(1).sv \
	$(NETLIST_SIM_CELLS) $(NETLIST_SIM_MACROS) $(3) --top $(1) -nospecify +incdir+$(2) \
	--threads 4 --seed $(NETLIST_SIM_SEED) +seed=$(NETLIST_SIM_SEED) > $(2)/sim.log 2>&1; \
	status=$$?; grep -v '^warning: ce_in=' $(2)/sim.log; \
	echo "$$(grep -c '^warning: ce_in=' $(2)/sim.log) SRAM warnings of unknown addresses in $(2)/sim.log"; \
	exit $$status

# scan shift through every chain, $(1) netlist and $(2) folder
define scan_shift
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --include $(2)/scan_chains.svh
	$(call POPPY_NETLIST_SIM,scan_shift_tb,$(2),$(1))
endef

# four-state reset from all-X, $(1) netlist and $(2) folder
define reset_x
	rm -rf $(2)
	mkdir -p $(2)
	$(call POPPY_NETLIST_SIM,reset_x_tb,$(2),$(1))
endef

scan-shift: $(NETLIST) $(NETLIST_SIM_CELLS)
	$(call scan_shift,$(abspath $(NETLIST)),$(NETLIST_SIM_DIR)/scan_shift)

reset-x: $(NETLIST) $(NETLIST_SIM_CELLS)
	$(call reset_x,$(abspath $(NETLIST)),$(NETLIST_SIM_DIR)/reset_x)

# These two must fail. SCAN_FAULT=scan-enable leaves one flop capturing D
# while shifting, which only the simulation sees, and SCAN_FAULT=chain-open
# cuts a chain, which the trace refuses.
scan-shift-broken: $(NETLIST) $(NETLIST_SIM_CELLS)
	python3 scripts/netlist_fault.py $(SCAN_FAULT) $(NETLIST) --out $(NETLIST_SIM_DIR)/broken/$(SCAN_FAULT).v
	$(call scan_shift,$(NETLIST_SIM_DIR)/broken/$(SCAN_FAULT).v,$(NETLIST_SIM_DIR)/scan_shift_broken)

reset-x-broken: $(NETLIST) $(NETLIST_SIM_CELLS)
	python3 scripts/netlist_fault.py reset $(NETLIST) --port $(RESET_FAULT_PORT) \
	  --out $(NETLIST_SIM_DIR)/broken/reset_$(RESET_FAULT_PORT).v
	$(call reset_x,$(NETLIST_SIM_DIR)/broken/reset_$(RESET_FAULT_PORT).v,$(NETLIST_SIM_DIR)/reset_x_broken)

# one run of the testbench on the rtl in four states, TEST=name
TEST ?= workload
BENCH_DESIGN ?= design.json
BENCH_SIM_DIR ?= $(BUILD_DIR)/bench_four_state
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['bench']['top'])")
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

# The kit's memory models OR the written word into the old one, so a bench
# run takes copies that write it plainly, here into folder $(1).
define bench_memories
	for macro in fakeram_256x64 fakeram7_256x256; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(ASAP7_VERILOG_DIR)/$$macro.v > $(1)/$$macro.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(1)/$$macro.v || exit 1; \
	done
endef

# The simulator exits 0 on BENCH FAIL, so the verdict is the bench's own last
# line.
bench-four-state: $(NETLIST_SIM_CELLS)
	rm -rf $(BENCH_SIM_DIR)/$(TEST)
	mkdir -p $(BENCH_SIM_DIR)/$(TEST)
	$(call bench_memories,$(BENCH_SIM_DIR)/$(TEST))
	cd $(BENCH_SIM_DIR)/$(TEST) && timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim $(addprefix $(CURDIR)/,$(BENCH_SOURCES)) \
	  fakeram_256x64.v fakeram7_256x256.v $(CURDIR)/models/fakeregfile_64x64.v -v $(NETLIST_SIM_CELLS) \
	  --top $(BENCH_TOP) --timescale 1ns/100fs -nospecify --threads 4 --seed $(NETLIST_SIM_SEED) \
	  +test=$(TEST) +seed=$(NETLIST_SIM_SEED) +period_ns=$(BENCH_PERIOD) > sim.log 2>&1; \
	status=$$?; grep -v 'warning' sim.log | tail -n 40; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' sim.log && ! grep -q '^BENCH FAIL' sim.log

# test=round_trip of the testbench with the design built at each tag count of
# ROUND_TRIP_TAGS. The bench takes the design's parameter defaults, so each
# run has a copy of the top module with its own NUM_TAGS default. Every count
# is run, and the target fails if any run fails.
ROUND_TRIP_TAGS ?= 24 32
ROUND_TRIP_DIR := $(BUILD_DIR)/round_trip_tags
ROUND_TRIP_SOURCES = $(foreach file,$(BENCH_SOURCES),$(if $(filter rtl/$(TOP).sv,$(file)),$(TOP).sv,$(CURDIR)/$(file)))

round-trip-tags: $(NETLIST_SIM_CELLS)
	@status=0; \
	for tags in $(ROUND_TRIP_TAGS); do \
	  folder=$(ROUND_TRIP_DIR)/tags_$$tags; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  sed "s/parameter int NUM_TAGS = [0-9]*/parameter int NUM_TAGS = $$tags/" rtl/$(TOP).sv > $$folder/$(TOP).sv; \
	  grep -q "parameter int NUM_TAGS = $$tags\$$" $$folder/$(TOP).sv || exit 1; \
	  $(call bench_memories,$$folder); \
	  (cd $$folder && timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim $(ROUND_TRIP_SOURCES) \
	    fakeram_256x64.v fakeram7_256x256.v $(CURDIR)/models/fakeregfile_64x64.v -v $(NETLIST_SIM_CELLS) \
	    --top $(BENCH_TOP) --timescale 1ns/100fs -nospecify --threads 4 --seed $(NETLIST_SIM_SEED) \
	    +test=round_trip +seed=$(NETLIST_SIM_SEED) +period_ns=$(BENCH_PERIOD) > sim.log 2>&1); \
	  grep '^round trip\|^ERROR\|^BENCH' $$folder/sim.log; \
	  if grep -q '^BENCH PASS' $$folder/sim.log && ! grep -q '^BENCH FAIL' $$folder/sim.log; then \
	    echo "round trip with NUM_TAGS $$tags: passed, log in $$folder/sim.log"; \
	  else \
	    echo "round trip with NUM_TAGS $$tags: FAILED, log in $$folder/sim.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# one run of the extra bench on the rtl in folder $(1) with plusargs $(2). The
# bench's top, files and timescale are those of the sign-off configuration, and
# the simulator exits 0 on BENCH FAIL, so the verdict is the bench's last line.
EXTRA_BENCH = $(shell python3 -c "import tomllib; value = tomllib.load(open('signoff/$(TOP).toml', 'rb'))['extra_bench'][0]['$(1)']; \
	print(' '.join(value) if isinstance(value, list) else value)")
EXTRA_BENCH_SOURCES = $(addprefix $(CURDIR)/,$(RTL_FILES) $(call EXTRA_BENCH,files))

define extra_bench_run
	rm -rf $(1); \
	mkdir -p $(1); \
	$(call bench_memories,$(1)); \
	(cd $(1) && timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim $(EXTRA_BENCH_SOURCES) \
	  fakeram_256x64.v fakeram7_256x256.v $(CURDIR)/models/fakeregfile_64x64.v -v $(NETLIST_SIM_CELLS) \
	  --top $(call EXTRA_BENCH,top) --timescale $(call EXTRA_BENCH,timescale) -nospecify --threads 4 \
	  --seed $(NETLIST_SIM_SEED) $(2) +seed=$(NETLIST_SIM_SEED) +period_ns=$(BENCH_PERIOD) > sim.log 2>&1)
endef

extra_bench_passed = grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q '^BENCH FAIL' $(1)/sim.log

# The extra bench's port stall runs for each case of a list. A case
# grants:contexts:bytes runs test=port_stall_deep with that many grants of port
# 0 round robin over its contexts, and spread:grants runs test=port_stall_spread
# with one 512-byte grant on each of that many contexts. Every case is run, and
# the target fails if any case fails or does not parse.
define port_stall_runs
	status=0; \
	for case in $(1); do \
	  if echo $$case | grep -qx '[0-9]\+:[0-9]\+:[0-9]\+'; then \
	    grants=$$(echo $$case | cut -d: -f1); \
	    contexts=$$(echo $$case | cut -d: -f2); \
	    bytes=$$(echo $$case | cut -d: -f3); \
	    name="port stall deep $$case"; \
	    folder=$(PORT_STALL_DIR)/case_$${grants}_$${contexts}_$${bytes}; \
	    plusargs="+test=port_stall_deep +stall_grants=$$grants +stall_contexts=$$contexts +stall_bytes=$$bytes"; \
	  elif echo $$case | grep -qx 'spread:[0-9]\+'; then \
	    grants=$$(echo $$case | cut -d: -f2); \
	    name="port stall spread $$grants"; \
	    folder=$(PORT_STALL_DIR)/spread_$$grants; \
	    plusargs="+test=port_stall_spread +stall_grants=$$grants"; \
	  else \
	    echo "port stall $$case: FAILED, the case is neither grants:contexts:bytes nor spread:grants"; \
	    status=1; \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  $(call extra_bench_run,$$folder,$$plusargs); \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep '^port stall deep\|^port stall spread\|^ERROR\|^BENCH' $$folder/sim.log; \
	  if $(call extra_bench_passed,$$folder); then \
	    echo "$$name: passed in $$seconds s, log in $$folder/sim.log"; \
	  else \
	    echo "$$name: FAILED in $$seconds s, log in $$folder/sim.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

# PORT_STALL_CASES keep to one grant of a context in the pending store, as SAS
# keeps one XFER_RDY of a command in flight. The cases of PORT_STALL_BEYOND give
# a context a second grant while one already waits there, so the check stage
# holds by design and port-stall-beyond fails.
PORT_STALL_CASES ?= 4:1:4096 249:249:1024 spread:8 spread:16 spread:64 spread:240
PORT_STALL_BEYOND ?= 16:8:4096 64:1:1024
PORT_STALL_DIR := $(BUILD_DIR)/port_stall_deep

port-stall-deep: $(NETLIST_SIM_CELLS)
	@$(call port_stall_runs,$(PORT_STALL_CASES))

port-stall-beyond: $(NETLIST_SIM_CELLS)
	@$(call port_stall_runs,$(PORT_STALL_BEYOND))

# The extra bench's runs of grants that wait for a port without credit, named
# in PENDING_GRANT_RUNS without their pending_ prefix, or as name:grants to set
# +stall_grants. Every run is run, and the target fails if any run fails or
# does not parse.
PENDING_GRANT_RUNS ?= link_reset core_reset window hold refill_append refill_reset held_reset
PENDING_GRANT_DIR := $(BUILD_DIR)/pending_grants

pending-grants: $(NETLIST_SIM_CELLS)
	@status=0; \
	for run in $(PENDING_GRANT_RUNS); do \
	  name=$${run%%:*}; \
	  if ! echo $$run | grep -qx '\(link_reset\|core_reset\|window\|hold\|refill_append\|refill_reset\|held_reset\)\(:[0-9]\+\)\?'; then \
	    echo "pending $$run: FAILED, the run is not link_reset, core_reset, window, hold, refill_append, refill_reset or held_reset, with :grants or without"; \
	    status=1; \
	    continue; \
	  fi; \
	  plusargs="+test=pending_$$name"; \
	  if [ "$$name" != "$$run" ]; then \
	    plusargs="$$plusargs +stall_grants=$${run##*:}"; \
	  fi; \
	  folder=$(PENDING_GRANT_DIR)/$$(echo $$run | tr : _); \
	  start=$$(date +%s); \
	  $(call extra_bench_run,$$folder,$$plusargs); \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep '^pending \|^ERROR\|^BENCH' $$folder/sim.log; \
	  if $(call extra_bench_passed,$$folder); then \
	    echo "pending $$run: passed in $$seconds s, log in $$folder/sim.log"; \
	  else \
	    echo "pending $$run: FAILED in $$seconds s, log in $$folder/sim.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# netlist of a copy of the placed database, for use before routing
placed-netlist-sim:
	mkdir -p $(NETLIST_SIM_DIR)
	cp $(PLACED_DB) $(NETLIST_SIM_DIR)/3_place.odb
	PLACED_DB=$(NETLIST_SIM_DIR)/3_place.odb PLACED_NETLIST=$(NETLIST_SIM_DIR)/$(TOP)_placed.v \
	  $(LAYPNR) -exit -no_init -threads 4 tools/placed_netlist.tcl

.PHONY: scan-shift reset-x scan-shift-broken reset-x-broken placed-netlist-sim bench-four-state round-trip-tags \
	port-stall-deep port-stall-beyond pending-grants
