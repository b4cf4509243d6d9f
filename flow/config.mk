PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = jihlava_psr
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_EN_FREE = 1

# The flow unsets SDC_FILE before the clock tree, where the hooks read the constraints again.
export FLOW_SDC = $(SDC_FILE)

# MACROS
SRAM_MASTERS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# LIBRARIES AND CORNERS
# LVT comes first, so it gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export FLOP_LIB_FILE = $(subst PLACEHOLDER,L,$(WC_NLDM_DFF_LIB_FILE_T))
# A gate for fewer bits costs more area and clock power than the enable muxes it replaces.
export CLOCK_GATE_MIN_BITS = 4

# FLOORPLAN
# 1.5:1, sized for 53% utilization after detailed placement: 4,268 sites by 569 rows.
export CORE_WIDTH = 230.472
export CORE_HEIGHT = 153.63
export CORE_MARGIN = 1.08
export DIE_AREA = $(shell awk 'BEGIN { printf "0 0 %.3f %.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN) }')
export CORE_AREA = $(shell awk 'BEGIN { printf "%.3f %.3f %.3f %.3f", $(CORE_MARGIN), $(CORE_MARGIN), $(CORE_WIDTH) + $(CORE_MARGIN), $(CORE_HEIGHT) + $(CORE_MARGIN) }')
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export SCAN_CHAINS = 32

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# Large LVT buffers only: the small ones added levels and 40 ps of insertion in the first trees.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Extracted parasitics at sign-off read about 40 ps worse in setup and 15 ps worse in hold at FF
# than the flow's estimates, and 109 pins had slews 20% over the limit.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# FINISHING
# The kit has no layout for the SRAMs, so the GDS holds their abstracts only.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1
