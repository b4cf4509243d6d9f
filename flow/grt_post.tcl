# The func constraints of the reset input, replaced for the route stage's hold repair (flow/grt_pre.tcl).
set_input_delay 0 -clock clk_core -min [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The data inputs' minimum arrival of the constraints, after the route stage's port budget
# (flow/grt_pre.tcl).
foreach {reference ports} $::grt_port_groups {
  set_input_delay {*}$reference -min 0 [get_ports $ports]
}
