# LAYER ADJUSTMENTS
# The stock 0.25 on every layer left global routing at 33% of M2 and 2% of M7, and the detailed
# router's first pass with 15,239 of its 26,316 markers on M2. Less capacity on M2 to M4 sends longer
# connections up to M5 to M7, which the grid leaves open. The first pass then ends with 18,317 markers,
# in about the same time.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# The reset input's first stage is timed for hold only in shift, where the tester drives rst_core_n
# from the mean clock arrival with a zero minimum delay. The func constraints drop that check, so the
# shift budget stands in for the repair and the func constraints return after it (flow/grt_post.tcl).
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_core_n]

source $::env(FLOW_DIR)/clock_reach.tcl
