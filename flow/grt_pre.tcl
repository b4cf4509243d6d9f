# LAYER ADJUSTMENTS
# The stock 0.25 on every layer left global routing at 33% of M2 and 2% of M7, and the detailed
# router's first pass with 15,239 of its 26,316 markers on M2. Less capacity on M2 to M4 sends longer
# connections up to M5 to M7, which the grid leaves open. The first pass then ends with 18,317 markers,
# in about the same time.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# CLOCK-GATE NETS
# The tree builder runs once for each clock gate and gives every gate's output net and its first
# buffered net a non-default rule of their own, as if each were a root: 1,160 rules on 2,339 nets of the
# eighth pass's route, 2,304 of them behind the 1,152 local gates (ICGx2), with double spacing from
# M1 up, in the densest rows. The intended rule is for the trunk only: the nets of the root gate's and
# the ungated branches' trees keep theirs, and the local gates' nets take the default rule.
set ndr_nets [dict create]
set ndr_local [dict create]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set name [$rule getName]
  dict lappend ndr_nets $name $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne "u_clock_island.u_root_gate.u_cell"} {
      dict set ndr_local $name 1
    }
  }
}
set ndr_kept 0
set ndr_cleared 0
dict for {name nets} $ndr_nets {
  if {[dict exists $ndr_local $name]} {
    foreach net $nets { $net setNonDefaultRule NULL }
    incr ndr_cleared [llength $nets]
  } else {
    incr ndr_kept [llength $nets]
  }
}
puts "grt_pre: non-default rule kept on $ndr_kept clock nets, cleared on $ndr_cleared behind local clock gates"
if {$ndr_kept == 0 || $ndr_cleared == 0} {
  error "grt_pre: expected trunk nets with a non-default rule and local clock-gate nets without, got $ndr_kept and $ndr_cleared"
}

# The reset input's first stage is timed for hold only in shift, where the tester drives rst_core_n
# from the mean clock arrival with a zero minimum delay. The func constraints drop that check, so the
# shift budget stands in for the repair and the func constraints return after it (flow/grt_post.tcl).
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_core_n]

# PORT BUDGETS
# An input's hold slack moves with its capture register's clock arrival against the reference pin,
# and the ECO's clock swaps after routing move leaves by tens of ps, while a port path has only one or
# two cells for the ECO's hold swaps, already at the slowest flavour. On the seventh pass scan_in[17]
# read 18.5 ps here and 8.9 routed (12.9 after the ECO), and ahb_hwdata[14] 18.1 here and 15.8 after
# the ECO. The repair here gives every data input 10 ps more than the flow's margin, by an earlier
# minimum arrival, and flow/grt_post.tcl returns the constraints' zero.
set ::grt_port_budget 10
set ::grt_port_groups [list \
  $core {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid \
         edit_data[*] edit_last edit_valid m_axis_tready scan_in[*]} \
  [at_mean_arrival hclk] {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] \
         ahb_hready hresetn} \
  [at_mean_arrival tck] {tms tdi}]
foreach {reference ports} $::grt_port_groups {
  set_input_delay {*}$reference -min [expr {-$::grt_port_budget}] [get_ports $ports]
}

source $::env(FLOW_DIR)/clock_reach.tcl
