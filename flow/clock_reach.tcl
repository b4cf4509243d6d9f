# FAR CLOCK PINS
# Run before global routing (PRE_GLOBAL_ROUTE_TCL, given by the Makefile). A register whose clock pin
# lies far from its leaf driver hangs on a long branch of the leaf net: the enable flop of the root
# gate, fixed at the south centre beside the gate, sat 60 um from its leaf driver in the island and
# had a 66 ps clock edge at TT, over sign-off's 60 (85 ps at SS on this stage's placement estimate).
# Such a pin gets a buffer of its own beside it, fed from the net above the leaf, so that its arrival
# keeps the depth of the tree, before global routing and before the route stage's timing repair,
# which then sees the new buffer. Only pins whose slew at SS on placement estimates is over 70 ps
# (about 55 ps at TT, by that pin's ratio) are taken: every far pin, 22 of them, moved the island's
# registers 40 ps later, since each new branch loads the root net of the register tree.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40.0]
set slew_limit 70.0
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} {
  utl::error FLW 958 "No BUFx4_ASAP7_75t_L in the libraries"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins farther than the reach, in the Manhattan sense, from the driver of their net.
set far {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 954 "Clock pin [$inst getName]/CLK has no driver"
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $reach && [get_property [get_pins [$inst getName]/CLK] slew_max] > $slew_limit} {
    lappend far [list $iterm $distance]
  }
}

proc clock_pin_figures {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/CLK]
  return [format "arrival %.1f ps, slew %.1f ps at SS on placement estimates" \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

set index 0
set edited {}
foreach entry $far {
  lassign $entry iterm distance
  set name [[$iterm getInst] getName]/CLK
  set net [$iterm getNet]
  set before [clock_pin_figures $iterm]
  # Behind a clock gate, which has no buffer input, the new buffer hangs on the leaf net itself.
  set leaf_driver [[$net getFirstOutput] getInst]
  set input [$leaf_driver findITerm A]
  set upper [expr {$input eq "NULL" ? $net : [$input getNet]}]
  # The leaf driver's own clock input shows what the new load does to the net above.
  set reference [expr {$input eq "NULL" ? [$leaf_driver findITerm CLK] : $input}]
  set reference_pin [get_pins [$leaf_driver getName]/[[$reference getMTerm] getName]]
  set reference_before [get_property $reference_pin arrival_max_rise]
  set buffer [odb::dbInst_create $block $master clock_reach_$index]
  set wire [odb::dbNet_create $block clock_reach_net_$index]
  $wire setSigType CLOCK
  $iterm disconnect
  $iterm connect $wire
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $wire
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 955 [format "%s %.1f um from its leaf driver %s: buffer clock_reach_%d from %s; before: %s" \
    $name [ord::dbu_to_microns $distance] [$leaf_driver getName] $index [$upper getName] $before]
  lappend edited [list $iterm $index $reference_pin $reference_before]
  incr index
}
utl::info FLW 956 "[llength $far] register clock pins farther than 40 um from their leaf driver with over 70 ps of slew at SS"

if {[llength $far] > 0} {
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  foreach entry $edited {
    lassign $entry iterm index reference_pin reference_before
    utl::info FLW 957 [format "%s/CLK after: %s; leaf driver's input %s from %.1f to %.1f ps" \
      [[$iterm getInst] getName] [clock_pin_figures $iterm] [get_full_name $reference_pin] \
      $reference_before [get_property $reference_pin arrival_max_rise]]
  }
}
