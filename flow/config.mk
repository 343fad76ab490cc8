export DESIGN_NAME = figbird_wde
export PLATFORM    = asap7

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(REPO)/build/synth/figbird_wde.v
export SDC_FILE            = $(REPO)/constraints/func.sdc

# libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# outline, derived in the floorplan record
export DIE_AREA  = 0 0 379.836 252.720
export CORE_AREA = 1.080 1.080 378.756 251.640

# floorplan
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export POST_FLOORPLAN_TCL  = $(REPO)/flow/scan_swap.tcl
export TAPCELL_TCL         = $(REPO)/flow/tapcell.tcl
export PDN_TCL             = $(REPO)/flow/pdn.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# placement
export PRE_IO_PLACEMENT_TCL          = $(WORK_HOME)/floorplan/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scan_stitch.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(REPO)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL  = $(REPO)/flow/place_finish.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/layer_rc.tcl

export NUM_CORES = 4
export OR_SEED   = 7

# clock tree and routing settings, kept apart so that a change there leaves
# the placement standing
include $(REPO)/flow/config_route.mk
