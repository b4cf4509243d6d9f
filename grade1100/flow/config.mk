# SPEED GRADE 1100: FLOW SETTINGS
# The grade's flow runs from the sources that scripts/grade_sources.sh lays out in build/grade1100/src,
# where release 1.3's settings are base_config.mk. PROJECT_DIR is that folder, so VERILOG_FILES,
# SDC_FILE and FLOW_DIR name the grade's RTL, constraints and hooks. The grade's own settings follow.
include $(dir $(lastword $(MAKEFILE_LIST)))base_config.mk

# CLOCK TREE
# The schema table's clock buffer is larger (flow/cts_pre_grade.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_grade.tcl
