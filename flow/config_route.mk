# clock tree
export PRE_CTS_TCL            = $(REPO)/flow/clock_gates.tcl
export POST_CTS_TCL           = $(REPO)/flow/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# For the tree alone, the memories' Liberty copies carry a 35 ps clock tree
# path, so that the tree builder clocks them 30 to 40 ps ahead of the
# registers that feed them (flow.mk writes them and passes their folder).
# The later stages read the kit's views, since the router takes a cell with a
# clock tree path for a hardened block and buffers every net over it.
ifdef TREE_MACRO_LIBS
export ADDITIONAL_LIBS = $(addprefix $(TREE_MACRO_LIBS)/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)
endif

# From the tree on, the flow reads a copy of the functional constraints with
# scan_en and test_mode left free (flow.mk writes it), so that hold repair
# also covers the shift paths and repair buffers the two test nets, which
# the timer leaves alone under case analysis.
export FLOW_SDC_FILE = $(WORK_HOME)/func_scan_free.sdc

# repair margins, in ps
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_CLK_ROUTING_LAYER = M4

# hold repair at global route with the delay cells
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/global_route_hold.tcl
