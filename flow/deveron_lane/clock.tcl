# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
