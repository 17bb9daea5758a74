export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow/ipt_lane

# DESIGN
export DESIGN_NAME = ipt_lane
export DESIGN_NICKNAME = ipt_lane
export PLATFORM = asap7
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ipt_lane/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# RVT comes first, so flops, clock buffers, ties and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# 318 x 159 um (2:1) with a core margin of about 1.2 um, snapped to sites and rows. The plan,
# section Floorplan, derives the outline from the synthesized area at 62% utilisation.
export DIE_AREA = 0 0 318 159
export CORE_AREA = 1.188 1.08 316.812 157.68
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.58
# Ports are buffered after global placement, with their registers, by port_cells.tcl, which
# puts each buffer on its pin. The stock buffers were free to drift away from the pins.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
# No chain may end on the first stage of a synchroniser, whose output feeds the second alone.
export SCAN_NOT_LAST = *.meta*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE, ROUTING AND FINISH
include $(FLOW_DIR)/layout.mk
