# Port budgets follow the tree, so the constraints are read again once it is built, and only
# then is timing repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
