# SLEW BY THRESHOLD SWAPS
# The route stage's repair judges slew on estimated wires, with a margin of 20%. On the routed block a
# few long nets read more: in run main10 a flop's QN that drives a scan input and two gates read
# 322.5 ps at that scan input at SS, over the Liberty limit of 320, after an ECO that had not touched
# it. The driver of every net with a load pin over ECO_SLEW_LIMIT at the slow corner is swapped to the
# next faster flavour (RVT to LVT, LVT to SLVT), which keeps footprint, pins and wires. A swap that
# would take the driver's hold slack under the ECO's hold margin, or that leaves the net no better,
# is undone, and what stays over the figure is written to the log.
set slew_limit $::env(ECO_SLEW_LIMIT)

# Load pins over the figure, as {pin slew}, worst first.
proc eco_slew_pins {limit} {
  set over {}
  foreach pin [get_pins -quiet */* -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_net_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [eco_sta_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set over [eco_slew_pins $slew_limit]
utl::info FLW 960 [format "%d load pins over %.0f ps of slew at the slow corner%s" [llength $over] \
  $slew_limit [expr {[llength $over] ? [format ", worst %s at %.1f ps" [get_full_name [lindex $over 0 0]] [lindex $over 0 1]] : ""}]]
set faster {R L L SL}
set slew_swaps 0
set done {}
foreach entry $over {
  lassign $entry pin slew
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
  dict set done [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 961 "[get_full_name $pin]: [format %.1f $slew] ps, net [$net getName] has no driving cell"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L)$} $master -> flavour]} {
    utl::warn FLW 961 "[get_full_name $pin]: [format %.1f $slew] ps, its driver [$inst getName] ($master) has no faster flavour"
    continue
  }
  set target [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_[dict get $faster $flavour]]]
  if {$target eq "NULL"} {
    utl::warn FLW 961 "[get_full_name $pin]: [format %.1f $slew] ps, no faster flavour of $master"
    continue
  }
  set out [eco_sta_pin $driver]
  set before [eco_net_load_slew $net]
  $inst swapMaster $target
  set after [eco_net_load_slew $net]
  set hold [get_property $out slack_min]
  if {$after >= $before || $hold < $::env(ECO_HOLD_MARGIN)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    utl::warn FLW 962 [format "%s: %.1f ps, swap of %s to %s undone (slew %.1f ps, hold %.1f ps)" \
      [get_full_name $pin] $before [$inst getName] [$target getName] $after $hold]
    continue
  }
  utl::info FLW 963 [format "%s (%s to %s): slew %.1f to %.1f ps, hold through it %.1f ps" \
    [$inst getName] $master [$target getName] $before $after $hold]
  incr slew_swaps
}
set over [eco_slew_pins $slew_limit]
utl::info FLW 964 [format "%d drivers swapped for slew; %d load pins left over %.0f ps%s" $slew_swaps \
  [llength $over] $slew_limit [expr {[llength $over] ? [format ", worst %s at %.1f ps" [get_full_name [lindex $over 0 0]] [lindex $over 0 1]] : ""}]]
