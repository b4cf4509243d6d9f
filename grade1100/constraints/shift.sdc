# SPEED GRADE 1100: shift constraints of jihlava_psr_1100. Shift runs at the tester's 10 ns clock at both
# grades, so these equal release 1.3's.
# CLOCKS
# The tester drives all three clock ports from one 100 MHz shift clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST INPUTS
# test_mode and scan_en are static pins, held high by the tester while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.tcl

# CORE RESET
# With test_mode high the tester drives the core reset directly, so rst_core_n is timed as a tester
# input, from the mean clock arrival like the other ports.
set_input_delay {*}$core -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# CLOCK CROSSINGS
# The three clocks are one tester clock here, so crossings are timed edge to edge. Every scan flop captures
# SI while the chains shift, and the synchronizers hold no shift data, so the functional D inputs across
# the clocks need no hold check. The chains keep theirs through the lockup latches.
foreach clock {clk_core hclk tck} {
  set foreign [lsearch -all -inline -not -exact {clk_core hclk tck} $clock]
  set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $foreign] -filter "lib_pin_name == D"]
  # Functional data from another clock needs no hold check while the chains shift.
  set_false_path -hold -from [get_clocks $clock] -to $data_pins
}
