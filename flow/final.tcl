source $::env(FLOW_DIR)/layer_rc.tcl
