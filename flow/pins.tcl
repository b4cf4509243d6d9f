set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set die_centre [expr {$die_width / 2.0}]

# Ports of an interface go on one edge segment in the order given, evenly spread and on the layer's tracks.
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set layer [expr {$edge eq "south" ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set target [ord::microns_to_dbu $position]
    set track [lindex $tracks [expr {[lsearch -sorted -integer -bisect $tracks $target] + 1}]]
    set coordinate [ord::dbu_to_microns $track]
    switch $edge {
      west  { set location [list 0 $coordinate]; set size {0.384 0.024} }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $coordinate]; set size {0.384 0.024} }
      south { set location [list $coordinate 0]; set size {0.024 0.384} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# INPUT STREAM
# West edge, below the schema table, control first so that it lands beside the ingress FIFO's head.
set schema [$block findInst u_mem10.u_ram]
set schema_bottom [ord::dbu_to_microns [[$schema getBBox] yMin]]
set pins [list s_axis_tvalid s_axis_tready s_axis_tlast {*}[bus s_axis_tuser 4] {*}[bus s_axis_tkeep 32] {*}[bus s_axis_tdata 256]]
spread_pins $pins west 4.0 [expr {$schema_bottom - 4.0}]

# OUTPUT STREAM
# East edge, above the patch value macros.
set patch [$block findInst u_mem09.u_ram]
set patch_top [ord::dbu_to_microns [[$patch getBBox] yMax]]
set pins [list {*}[bus m_axis_tdata 256] {*}[bus m_axis_tkeep 32] {*}[bus m_axis_tuser 5] m_axis_tlast m_axis_tvalid m_axis_tready]
spread_pins $pins east [expr {$patch_top + 6.0}] [expr {$die_height - 4.0}]

# EDIT STREAM
# South edge, in the mouth of the channel between the patch value macros.
set channel_left [ord::dbu_to_microns [[[$block findInst u_mem08.u_ram] getBBox] xMax]]
set channel_right [ord::dbu_to_microns [[$patch getBBox] xMin]]
set pins [list edit_valid edit_ready edit_last {*}[bus edit_data 64]]
spread_pins $pins south [expr {$channel_left + 1.0}] [expr {$channel_right - 1.0}]

# AHB-LITE
set pins [list ahb_hsel ahb_hready ahb_hreadyout ahb_hresp ahb_hwrite {*}[bus ahb_htrans 2] {*}[bus ahb_hsize 3] \
  {*}[bus ahb_haddr 12] {*}[bus ahb_hwdata 32] {*}[bus ahb_hrdata 32]]
spread_pins $pins south 4.0 [expr {0.27 * $die_width}]

# SCAN
set pins [list test_mode scan_en {*}[bus scan_in 32] {*}[bus scan_out 32]]
spread_pins $pins south [expr {0.28 * $die_width}] [expr {$die_centre - 6.0}]

# CLOCKS AND RESETS
# clk_core sits at the south centre, beside the root clock gate.
spread_pins {hclk hresetn} south [expr {$die_centre - 5.0}] [expr {$die_centre - 1.0}]
spread_pins {clk_core} south [expr {$die_centre - 0.5}] [expr {$die_centre + 0.5}]
spread_pins {rst_core_n} south [expr {$die_centre + 1.0}] [expr {$die_centre + 3.0}]

# TEST ACCESS PORT
spread_pins {tck trst_n tms tdi tdo} south [expr {$die_centre + 4.0}] [expr {$die_centre + 12.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 904 "Port [$bterm getName] has no place in the pin plan"
  }
}

