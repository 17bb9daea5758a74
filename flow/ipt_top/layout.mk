# CLOCK TREE AND REPAIR
# The tree is the plan's, built by clock_tree.tcl ahead of the stock step, which then keeps it.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signals and clocks route on M2 to M7; M8 and M9 carry the grid alone.
export ROUTING_LAYER_ADJUSTMENT = 0.3
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
export ADDITIONAL_GDS = $(LANE_GDS)
export USE_FILL = 0
