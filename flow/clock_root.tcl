# CLOCK ROOT
# The root clock gate and its enable flop sit at the south centre beside the clk_core pin, where the
# tree starts. They are fixed before placement so that the enable logic is pulled to them.
set block [ord::get_db_block]
set pin_x [lindex [[$block findBTerm clk_core] getFirstPinLocation] 1]
set core_bottom [[$block getCoreArea] yMin]

set root_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_island.u_root_gate.*" [$inst getName]] ||
      [string match "u_clock_island.gate_enable*" [$inst getName]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 2} {
  utl::error FLW 940 "Expected the root clock gate and its enable flop, found [llength $root_cells] cells"
}

# Second row from the south edge, on free sites right of the pin.
set row ""
foreach candidate [$block getRows] {
  if {[lindex [$candidate getOrigin] 1] == $core_bottom + [[$candidate getSite] getHeight]} {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set x [expr {$row_x + (($pin_x - $row_x) / $site_width) * $site_width}]

foreach cell $root_cells {
  set width [[$cell getMaster] getWidth]
  while {1} {
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $cell || ![$other isPlaced]} continue
      set box [$other getBBox]
      if {[$box yMin] < $row_y + 1 && [$box yMax] > $row_y + 1 && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set free 0
        set x [expr {$x + $site_width}]
        break
      }
    }
    if {$free} break
  }
  $cell setOrient [$row getOrient]
  $cell setLocation $x $row_y
  $cell setPlacementStatus FIRM
  utl::info FLW 941 "[$cell getName] fixed at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $row_y])"
  set x [expr {$x + $width + 2 * $site_width}]
}
