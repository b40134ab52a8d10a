# tile trunk, and the register tree delayed to the tile's registers
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
source $::env(CLOCK_TRUNK_TCL)
source $::env(SCAN_ORDER_TCL)

# Port delays count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired. Hold waits for the
# first global route, because the placement estimates of the clock wires
# differ from the routed ones by up to 30 ps.
source $::env(CLUSTER_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
