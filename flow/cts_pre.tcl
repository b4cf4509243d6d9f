# CLOCK WIRES
# The platform estimates every clock wire at about 51 ohm/um, while the tree is routed on M5 and
# above (19 ohm/um). The stock figure makes the builder buffer long trunks needlessly.
set_wire_rc -clock -layer M5

# ROOT GATE
# Synthesis keeps the ICGx1 of the RTL, which took 100 ps and a 225 ps slew into the whole core tree.
set root_gate [[ord::get_db_block] findInst u_clock_island.u_root_gate.u_cell]
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# SRAM CLOCKS
# The fakeram views give the SRAM clock pins no clock-tree path, so the builder would take each pin as
# a sink with no insertion of its own, beside the clock gates at the top of their local nets, and
# clock the SRAM a gate's delay before the registers behind the gates, on a leaf net shared with up
# to three gates across as much as 168 um. Each SRAM clock pin gets a clock buffer of its own here,
# beside the pin: the builder reaches the buffer's input as it reaches a gate's clock input, and the
# buffer drives the pin over a few microns, as a local gate drives its registers. The SRAM is then
# clocked with the gated registers, and its pin's load and edge are the buffer's, seen by the
# builder and by every repair after it.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_gap [ord::microns_to_dbu 3.0]
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock net"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set buffer [odb::dbInst_create $block $sram_buffer "[$inst getName]_clock_buffer"]
  # The pins stand on the SRAM's west edge, which faces east where the SRAM is mirrored: the buffer
  # goes outside that edge, past the halo.
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $sram_gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $sram_gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  utl::info FLW 951 [format "%s clock pin fed by %s at (%.2f, %.2f) from %s" [$inst getName] [$buffer getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y] [$clock_net getName]]
  incr sram_count
}
if {$sram_count != 11} {
  utl::error FLW 952 "Expected 11 SRAM clock pins, buffered $sram_count"
}

source $::env(FLOW_DIR)/clock_gates.tcl
