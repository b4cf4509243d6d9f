# SPEED GRADE 1100: release 1.3's step (flow/eco_hold.tcl), with SRAM clock pins taken as capture clock
# pins in its clock-side swaps.
# HOLD BY THRESHOLD SWAPS
# Cells on hold paths under the margin are swapped to RVT, the slowest flavour, where setup slack
# through them allows. The swap keeps footprint and pins, so no wire changes. Clock cells are left
# alone, and so is a cell whose setup slack would fall under the guard. Lockup latches are data cells
# here: each drives one scan input, which keeps nanoseconds of setup in every mode.
set hold_guard $::env(ECO_SETUP_MARGIN)
set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  # The path ends go stale with the first swap, so their pins are read out before any change.
  set paths {}
  foreach path_end $ends {
    set names {}
    foreach point [lreverse [get_property $path_end points]] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend paths $names
  }
  set changed 0
  foreach names $paths {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(ICG|DHL)} $master]} continue
      if {[get_property $pin slack_max] < $hold_guard + 20} continue
      set slower [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]
      set target [[ord::get_db] findMaster $slower]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      if {[get_property $pin slack_max] < $hold_guard} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      incr swaps
      incr changed
      break
    }
  }
  if {$changed == 0} break
}
set hold [eco_worst_slack min]
utl::info FLW 985 [format "%d cells swapped to RVT for hold, worst hold slack %.1f ps" $swaps $hold]

# CLOCK SIDE OF THE LAST HOLD ENDPOINTS
# An endpoint that the swaps leave under the margin has no data cell left that may be slowed. On the
# routed block of the first tree with SRAM clock buffers (run s18) the output port register
# m_axis_tkeep[15], already in RVT, drove the scan input of u_emit.u_merger.u_skid.ring_data[1][221]
# directly, and the capture leaf was clocked 31 ps after the launch leaf at FF: hold 11.9 ps. Such an
# endpoint gets the clock cells on its capture register's clock path, nearest the register first, in
# SLVT, which clocks that register earlier. A swap stays only where the endpoint gains, setup keeps its
# margin, no hold endpoint falls below the worst before it, and the earliest port register stays within
# the port target or where it was.
set clock_swaps 0
set tried {}
set given_up {}
for {set round 0} {$round < 40} {incr round} {
  # The worst endpoint under the margin that has not been given up
  set path_end ""
  foreach candidate [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 -endpoint_path_count 1] {
    if {[lsearch -exact $given_up [get_full_name [$candidate pin]]] >= 0} continue
    if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  if {$path_end eq ""} break
  set end_object [$path_end pin]
  set end_pin [get_full_name $end_object]
  set end_slack [sta::time_sta_ui [$path_end slack]]
  set capture ""
  # An SRAM's clock pin is named clk (speed grade 1100: on its first routed block, run g2, the worst
  # hold endpoint, 14.2 ps at FF in func and mbist, was u_mem05.u_ram/addr_in[0], driven from an RVT
  # register through an RVT gate, and release 1.3's step gave it up for want of a CLK pin). Its clock
  # path starts at its own clock buffer (flow/cts_pre.tcl), which this step then swaps first.
  foreach pin [get_pins -of_objects [get_cells -of_objects $end_object]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} { set capture $pin }
  }
  if {$capture eq ""} {
    lappend given_up $end_pin
    continue
  }
  lassign [earliest_port_register] early_pin early_offset
  set early_floor [expr {min($early_offset, -$port_target)}]
  set worst_before [eco_worst_slack min]
  set kept 0
  foreach inst [clock_path_buffers $capture] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $tried [$inst getName]] >= 0 || ![regexp {_ASAP7_75t_(L|R)$} $master]} continue
    lappend tried [$inst getName]
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    set gained [get_property $end_object slack_min]
    set setup [eco_worst_slack max]
    set hold [eco_worst_slack min]
    lassign [earliest_port_register] early_pin early_offset
    if {$gained > $end_slack && $setup >= $setup_margin && $hold >= $worst_before && $early_offset >= $early_floor} {
      utl::info FLW 968 [format "%s to SLVT for hold at %s: %.1f to %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
        [$inst getName] $end_pin $end_slack $gained $setup $hold]
      incr clock_swaps
      set kept 1
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }

  # An endpoint that no clock swap mends is left, and the next one is tried.
  if {!$kept} {
    utl::info FLW 977 [format "No clock swap mends hold at %s (%.1f ps)" $end_pin $end_slack]
    lappend given_up $end_pin
  }
}
set hold [eco_worst_slack min]
utl::info FLW 969 [format "%d clock cells swapped to SLVT for hold, worst hold slack %.1f ps" $clock_swaps $hold]
