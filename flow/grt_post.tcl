# The func constraints of the reset input, replaced for the route stage's hold repair (flow/grt_pre.tcl).
set_input_delay 0 -clock clk_core -min [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
