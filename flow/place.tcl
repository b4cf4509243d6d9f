source $::env(FLOW_DIR)/scan_stitch.tcl

# Spares come after the chains, so that no chain takes a spare flop.
source $::env(FLOW_DIR)/spares.tcl

# Cells added by the placer and the chains join the supplies before the checks.
global_connect

source $::env(FLOW_DIR)/checks.tcl
