# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
# The tree builder's aims and options are the router's own and stand with its hooks: it aims at
# 30 ps, the lane's skew share is 80 ps (the plan, section Clock tree and insertion budget), and
# clock gates are copied next to their registers, which took two levels of buffers out of the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The lane routes on M2 to M6 alone, and M6 also carries the grid's straps.
export ROUTING_LAYER_ADJUSTMENT = 0.3
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64

# ROUTED ECO
# Setup is mended on the routed lane to 45 ps. Inside the top's flat timing the lane's clock
# paths are twice as long, so their derated windows are wider, inputs of one gate more often
# switch together, and the timer adds that delay: one adder path read 40.25 ps alone and
# -3.34 ps flat.
export ECO_SETUP_MARGIN = 45

# FINISH
# The final report's timing stands on constraints read again on the routed parasitics.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/final_timing.tcl
export USE_FILL = 0
