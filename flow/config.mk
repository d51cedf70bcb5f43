FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# the level, crfd or crfd16, whose own settings follow the shared ones
LEVEL ?= crfd
export PLATFORM = asap7
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)

# libraries: LVT cells, SLVT for repair, slow corner for setup and fast for hold
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/crfd_flow.sdc
export BLOCK_SDC = $(PROJECT_DIR)/constraints/crfd_flow.sdc

# floorplan, with the outline in the level's settings
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/banks.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree, on M6 and M7, where its wires are faster
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export BANK_CLOCK_ADVANCE = 40
export CTS_ARGS = -max_skew 40 -latency_as_skew

# repair after the tree, with the port budgets counted from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

include $(FLOW_DIR)/$(LEVEL).mk
