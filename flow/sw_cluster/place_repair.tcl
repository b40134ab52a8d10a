# Setup is repaired on the placed netlist, ahead of legalization, so that the
# placed timing shows what the tree and routing start from.
estimate_parasitics -placement
repair_timing_helper -setup
