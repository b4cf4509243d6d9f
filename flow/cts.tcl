# Long clock wires are left to the tree builder. Buffering wires over 50 um after it, as before, put
# up to 60 ps below a balanced level and made the port registers of the north-east corner the latest
# of the block.
estimate_parasitics -placement
source $::env(FLOW_DIR)/scan_reorder.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
global_connect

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
