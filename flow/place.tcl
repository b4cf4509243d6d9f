source $::env(FLOW_DIR)/scan_stitch.tcl

# Cells added by the placer and the chains join the supplies before the checks.
global_connect

source $::env(FLOW_DIR)/checks.tcl
