# Port delays count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
