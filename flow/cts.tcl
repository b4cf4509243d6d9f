# SRAM CLOCKS AND LONG CLOCK WIRES
# The SRAM clock pins join the register tree first, since their leaf drivers stand up to 76 um away.
# Leaf buffers 60 um from their driver made registers up to 80 ps late, so clock wires longer than
# 50 um are buffered. A limit of 30 um added 503 buffers and doubled the hold misses.
source $::env(FLOW_DIR)/sram_clocks.tcl
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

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
