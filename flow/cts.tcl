# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which exists only now, so the
# committed SDC is read again before the timing repair that the tree step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
