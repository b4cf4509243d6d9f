# EDITS THAT NEED NEW CELLS
# Sourced by flow/eco.tcl. eco_edit_targets lists what needs a new cell, and eco_edits inserts the
# cells, after the fillers are gone and incremental global routing has started. The nets of every
# new cell are then routed again with the hold buffers. Both run only with ECO_NEW_CELLS = 1, and the
# detailed router then passes over the whole block again (see flow/eco.tcl).

# Register clock pins whose slew at the typical corner is over ECO_CLOCK_SLEW ps get a buffer of their
# own. Sign-off bounds clock-pin slew at the typical corner (60 ps on ASAP7), which the ECO session
# does not load, so flow/eco_clock_slew.tcl measures it in a session of its own on the swapped block.
proc eco_slow_clock_pins {odb} {
  set ::env(ECO_SLEW_ODB) $odb
  set ::env(ECO_SLEW_SPEF) $::env(RESULTS_DIR)/5_eco.spef
  set ::env(ECO_SLEW_OUT) $::env(RESULTS_DIR)/5_eco_clock_slew.txt
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/eco_clock_slew.tcl >@ stdout 2>@ stderr
  return [eco_read_lines $::env(ECO_SLEW_OUT)]
}

proc eco_read_lines {file} {
  set in [open $file]
  set text [string trim [read $in]]
  close $in
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

# The test modes, shift and mbist, are timed for hold at the fast and typical corners by
# flow/eco_mode_hold.tcl, one session each, as sign-off times them. The ECO session itself times only
# func. Returns a dictionary of endpoint pins under the hold margin and their worst slack in ps.
proc eco_mode_hold_pins {odb} {
  set pins {}
  foreach mode {shift mbist} {
    foreach corner {FF TT} {
      set ::env(ECO_MODE) $mode
      set ::env(ECO_MODE_CORNER) $corner
      set ::env(ECO_MODE_ODB) $odb
      set ::env(ECO_MODE_SPEF) $::env(RESULTS_DIR)/5_eco.spef
      set ::env(ECO_MODE_OUT) $::env(RESULTS_DIR)/5_eco_hold_${mode}_${corner}.txt
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/eco_mode_hold.tcl >@ stdout 2>@ stderr
      foreach entry [eco_read_lines $::env(ECO_MODE_OUT)] {
        lassign $entry name slack
        utl::info FLW 983 [format "Hold %.1f ps in %s at %s on %s" $slack $mode $corner $name]
        if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
          dict set pins $name $slack
        }
      }
    }
  }
  return $pins
}

proc eco_edit_targets {} {
  set odb $::env(RESULTS_DIR)/5_eco_swapped.odb
  orfs_write_db $odb
  set targets {}
  foreach entry [eco_slow_clock_pins $odb] {
    lassign $entry name slew
    utl::info FLW 974 [format "Clock pin %s at %.1f ps of slew at the typical corner" $name $slew]
    lappend targets [list clock $name]
  }
  # A delay cell goes ahead of a test-mode hold endpoint only where func setup through the pin, at the
  # slow corner in this session, keeps ECO_HOLD_SETUP_GUARD ps more than the setup margin.
  dict for {name slack} [eco_mode_hold_pins $odb] {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup ne "" && $setup < $::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_SETUP_GUARD)} {
      utl::warn FLW 984 [format "Hold %.1f ps on %s left: func setup slack %.1f ps" $slack $name $setup]
      continue
    }
    lappend targets [list hold $name [expr {$::env(ECO_HOLD_MARGIN) - $slack}]]
  }
  file delete $odb
  return $targets
}

# The delay cell for a hold deficit in ps: the smallest of the kit's hold buffers whose delay at the
# fast corner covers it with a third to spare. The RVT FF library gives 15, 22, 29 and 38 ps
# (rising, 10 ps input slew, 0.72 fF) for HB1xp67 to HB4xp67.
proc eco_delay_cell {deficit} {
  foreach {cell covers} {HB1xp67 10 HB2xp67 15 HB3xp67 20 HB4xp67 25} {
    if {$deficit <= $covers} {
      return ${cell}_ASAP7_75t_R
    }
  }
  return HB4xp67_ASAP7_75t_R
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
    if {$kind eq "hold"} {
      # The delay cell takes the endpoint off its net and drives it alone.
      set cell [eco_delay_cell [lindex $target 2]]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
      set new_net [odb::dbNet_create $block eco_hold_net_$index]
      $iterm disconnect
      $iterm connect $new_net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      lassign [eco_pin_location $iterm] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend nets [$net getName]
      utl::info FLW 975 "$cell eco_hold_$index before $name, for [format %.1f [lindex $target 2]] ps"
    }
    incr index
  }
  return $nets
}
