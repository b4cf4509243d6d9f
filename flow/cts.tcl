# LONG LEAF WIRES
# Some leaf buffers sit 60 um or more from their driver, and the slew on that wire made their
# registers up to 80 ps late. Clock wires longer than 50 um are buffered.
repair_clock_nets -max_wire_length 50

source $::env(FLOW_DIR)/sram_clocks.tcl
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
