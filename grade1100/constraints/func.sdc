# SPEED GRADE 1100: func constraints of jihlava_psr_1100, clk_core at 1.1 GHz.
# Release 1.3's func constraints with every period-derived value at 0.909 ns: the clock, its setup
# uncertainty at 3% of the period, and the crossing and reset bounds of one core period. The port
# budgets stay the same in ps (constraints/interfaces.tcl, shared and unchanged); the scan port budget
# there is a fifth of the clk_core period, 182 ps here.
# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST INPUTS
# test_mode is a static pin, held low by the tester in function, which keeps the reset synchronizer in the path.
set_case_analysis 0 [get_ports test_mode]

# scan_en is a static pin, held low by the tester in function. The flow leaves it free instead, so that
# the shift paths get their hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/interfaces.tcl

if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$core -max 200 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # scan_en settles for several shift cycles before the chains move or capture, so the flow repairs
  # only its hold. Sign-off holds it constant in every mode.
  set_false_path -setup -from [get_ports scan_en]
}

# CORE RESET
# rst_core_n is asynchronous and only enters the two-flop synchronizer on clk_core. It gets a zero
# arrival so that the timer sees the path, and the wire is bounded to one core period, 909 ps at this
# grade, instead of being timed against an edge.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs any arrival time, so no hold check applies from the asynchronous reset.
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK CROSSINGS
# Data between the three clocks passes a two-flop synchronizer, or a register held stable behind a
# synchronized handshake, so each crossing is bounded by the core period, 909 ps at this grade,
# instead of timed edge to edge.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# The synchronizers absorb any arrival time, so no hold check applies across the crossings.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
