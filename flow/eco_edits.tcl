# EDITS THAT NEED NEW CELLS
# Sourced by flow/eco.tcl. eco_edit_targets lists what needs a new cell, and eco_edits inserts the
# cells, after the fillers are gone and incremental global routing has started. The nets of every
# new cell are then routed again with the hold buffers. Both run only with ECO_NEW_CELLS = 1: on the
# third pass's block that routing stopped in its second pass with DRT-1231 (a scan-enable pin
# without access point) after 5,507 violations in its first, so by default the stage only reports
# the pins that it would edit.

# Register clock pins whose slew at the typical corner is over ECO_CLOCK_SLEW ps get a buffer of their
# own. Sign-off bounds clock-pin slew at the typical corner (60 ps on ASAP7), which the ECO session
# does not load, so flow/eco_clock_slew.tcl measures it in a session of its own on the swapped block.
proc eco_slow_clock_pins {} {
  set odb $::env(RESULTS_DIR)/5_eco_swapped.odb
  orfs_write_db $odb
  set ::env(ECO_SLEW_ODB) $odb
  set ::env(ECO_SLEW_SPEF) $::env(RESULTS_DIR)/5_eco.spef
  set ::env(ECO_SLEW_OUT) $::env(RESULTS_DIR)/5_eco_clock_slew.txt
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/eco_clock_slew.tcl >@ stdout 2>@ stderr
  set in [open $::env(ECO_SLEW_OUT)]
  set text [string trim [read $in]]
  close $in
  set pins [expr {$text eq "" ? {} : [split $text "\n"]}]
  file delete $odb
  return $pins
}

proc eco_edit_targets {} {
  set targets {}
  foreach entry [eco_slow_clock_pins] {
    lassign $entry name slew
    utl::info FLW 980 [format "Clock pin %s at %.1f ps of slew at the typical corner" $name $slew]
    lappend targets [list clock $name]
  }
  return $targets
}

# Each new cell goes beside the pin that it drives, and the detailed placer legalizes it.
proc eco_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A clock pin with too much slew is taken off its leaf net and gets a buffer of its own beside it,
# driven from the net above the leaf, so that its arrival keeps the depth of the tree. Returns the
# nets, other than those of the new cells, whose wires must be routed again.
proc eco_edits {targets} {
  set block [ord::get_db_block]
  set nets {}
  set index 0
  foreach target $targets {
    set kind [lindex $target 0]
    set name [lindex $target 1]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {$kind eq "clock"} {
      # Behind a clock gate the buffer hangs on the leaf net itself.
      set leaf_driver [[$net getFirstOutput] getInst]
      set input [$leaf_driver findITerm A]
      set upper [expr {$input eq "NULL" ? $net : [$input getNet]}]
      set cell BUFx4_ASAP7_75t_SL
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clock_$index]
      set new_net [odb::dbNet_create $block eco_clock_net_$index]
      $new_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $new_net
      [$inst findITerm A] connect $upper
      [$inst findITerm Y] connect $new_net
      lassign [eco_pin_location $iterm] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # The new cell's own nets are routed again as those of any new cell. The leaf net that lost the
      # pin is routed again too.
      lappend nets [$net getName]
      utl::info FLW 982 "$cell eco_clock_$index drives $name from [$upper getName]"
    }
    incr index
  }
  return $nets
}
