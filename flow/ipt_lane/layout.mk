# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
# The lane's skew share is 40 ps in the plan, section Clock tree and insertion budget. The
# slew aim at SS keeps the typical corner's clock pins under 60 ps. Clock gates are copied next
# to their registers, which takes two levels of buffers out of the tree.
export CTS_ARGS = -max_skew 30 -max_slew 75 -clone_clock_gates
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The lane routes on M2 to M6 alone, and M6 also carries the grid's straps.
export ROUTING_LAYER_ADJUSTMENT = 0.3
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
export USE_FILL = 0
