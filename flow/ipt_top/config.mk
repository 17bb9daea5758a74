export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow/ipt_top
LANE_VIEWS ?= $(PROJECT_DIR)/build/handoff/ipt_lane
LANE_GDS ?= $(PROJECT_DIR)/build/flow/ipt_lane/final.gds

# DESIGN
export DESIGN_NAME = ipt_top
export DESIGN_NICKNAME = ipt_top
export PLATFORM = asap7
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ipt_top/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# The lanes are hard macros, timed by views written from the routed lane, one corner a view.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/ipt_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ipt_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/ipt_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ipt_lane_slow.lib

# FLOORPLAN
# Head column, four lane columns with channels, two lane rows either side of the spine.
export HEAD_WIDTH = 40
export CHANNEL_WIDTH = 10
export SPINE_HEIGHT = 30
export DIE_AREA = 0 0 1355 350
export CORE_AREA = 0.972 0.81 1354.022 349.11
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Regions hold each spine stage under its own column's lane ports and the head units in the
# head column, with the decoder-clock logic at its south end. They steer global placement alone.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# The row halo is wider than a channel, so the channels between lane columns hold no rows and
# carry wires only. Rows there would be too short for tap cells.
export MACRO_ROWS_HALO_X = 10.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# No chain may end on the first stage of a synchroniser, whose output feeds the second alone.
export SCAN_NOT_LAST = *.meta*
export GPL_TIMING_DRIVEN = 1
# Buffers of the timing-driven passes are dropped after each pass, because the placer keeps
# every buffer out of the regions, however near the region its loads are. Setup is repaired
# after the regions are released instead.
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_regions.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE, ROUTING AND FINISH
include $(FLOW_DIR)/layout.mk
