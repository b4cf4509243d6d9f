set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2.0}]

# Macros against the north edge start on a row boundary, which can leave up to a row free above them.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc below_top {height} {
  global core_bottom core_top row_height
  return [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
}

# MACROS BY WRAPPER
# Macro k sits in wrapper u_memKK, numbered as in the macro table of the interface.
set masters {
  fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128
  fakeram7_128x64 fakeram7_128x64 fakeram7_128x64 fakeram7_128x64
  fakeram7_64x256 fakeram7_64x256 fakeram7_256x32
}
foreach master $masters number [lsearch -all $masters *] {
  set name [format "u_mem%02d.u_ram" $number]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "SRAM instance $name not found"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 902 "$name is a [[$inst getMaster] getName], expected $master"
  }
  set macro($number) $name
  set width($number) [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height($number) [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch [array get macro] [$inst getName]] < 0} {
    utl::error FLW 903 "Macro [$inst getName] has no place in the floorplan"
  }
}

# SCHEMA TABLE
# Every SRAM pin is on its west edge, so R0 faces the pins west and MY faces them east.
# North-west corner, beside the parser, with its pins facing east into the west band.
place_macro -macro_name $macro(10) -location [list $core_left [below_top $height(10)]] -orientation MY

# MESSAGE BUFFERS
# Two facing pairs against the north edge, one pair a slot. The channel of each pair holds its row
# registers, hold buffers and BIST muxes, and the pins of both macros face it.
set buffer_channel 20.0
set pair_gap 8.0
set pair_width [expr {$width(0) + $buffer_channel + $width(1)}]
set x [expr {$core_centre - $pair_width - $pair_gap / 2.0}]
set y [below_top $height(0)]
foreach {west east} {0 1 2 3} {
  place_macro -macro_name $macro($west) -location [list $x $y] -orientation MY
  place_macro -macro_name $macro($east) -location [list [expr {$x + $width($west) + $buffer_channel}] $y] -orientation R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# PATCH VALUES
# South-east corner, facing each other across a channel whose mouth takes the edit pins.
set patch_channel 20.0
set x [expr {$core_right - $width(9)}]
place_macro -macro_name $macro(9) -location [list $x $core_bottom] -orientation R0
set patch_left [expr {$x - $patch_channel - $width(8)}]
place_macro -macro_name $macro(8) -location [list $patch_left $core_bottom] -orientation MY

# FIELD INDEX
# A row of two facing pairs in the centre south, west of the patch values. The band below it holds
# the AHB-Lite registers, the TAP, the BIST sequencer and the clock root.
set index_channel 10.0
set index_gap 8.0
set south_band 14.0
set index_pair [expr {$width(4) + $index_channel + $width(5)}]
set x [expr {$patch_left - 12.0 - 2 * $index_pair - $index_gap}]
set y [expr {$core_bottom + $south_band}]
foreach {west east} {4 5 6 7} {
  place_macro -macro_name $macro($west) -location [list $x $y] -orientation MY
  place_macro -macro_name $macro($east) -location [list [expr {$x + $width($west) + $index_channel}] $y] -orientation R0
  set x [expr {$x + $index_pair + $index_gap}]
}

foreach number [array names macro] {
  [$block findInst $macro($number)] setPlacementStatus LOCKED
}
