# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# CORE GRID
# M5 stays narrow for the emit rotators and the buffer buses. The drop sits in M6 and M7, which
# spread the current between the bump straps, so they are twice as dense and M7 twice as wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 4.0

# BUMP STRAPS
# Bumps sit at (25 + 50i, 25 + 50j) um from the die corner, VDD where i + j is even, on 16 um pads.
# Each bump column gets four M9 straps of 1.6 um, and each bump row four M8 straps, alternating VDD
# and VSS at 4 um, so every pad lands on two straps of its own net. pdngen drops straps of one group
# that stand closer than about 2.4 um apart.
set bump_pitch 50.0
set bump_first 25.0
set strap_width 1.6
set strap_pitch 4.0
foreach layer {M9 M8} origin [list $core_left $core_bottom] {
  foreach slot {0 1 2 3} {
    set centre [expr {$bump_first + ($slot - 1.5) * $strap_pitch}]
    set net [expr {$slot % 2 ? "VSS" : "VDD"}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $bump_pitch \
      -offset [expr {$centre - $origin}] -nets $net
  }
}

# Between the bump groups, a VDD and VSS pair every 12.5 um on both layers carries current to the
# corners that lie far from a bump of their net.
foreach layer {M9 M8} origin [list $core_left $core_bottom] {
  foreach middle {12.5 37.5 50.0} {
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $bump_pitch \
      -offset [expr {$middle - $strap_pitch / 2 - $origin}] -nets VDD
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $bump_pitch \
      -offset [expr {$middle + $strap_pitch / 2 - $origin}] -nets VSS
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these layers break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supplies are M4 rails across each macro. Dense, wide M5 straps reach every rail, since
# the corner macros lie far from a bump of each net.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
