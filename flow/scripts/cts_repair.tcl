# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before the repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
