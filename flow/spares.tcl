package require json

# The flow sources hooks inside a proc, and the procs below share these.
global segments segments_of_row row_height core_y occupied centres samples distances

set block [ord::get_db_block]
set db [ord::get_db]

set plan_file [open $::env(FLOW_DIR)/spares.json]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set pitch [ord::microns_to_dbu [dict get $plan pitch_um]]
set reach [ord::microns_to_dbu [dict get $plan reach_um]]

# ROW SEGMENTS
# Rows are cut around the macros and their halos, so the segments are the standard-cell regions.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 2]}]
set core_box [$block getCoreArea]
set core_y [$core_box yMin]

set index 0
foreach segment $segments {
  set row_number [expr {([lindex $segment 2] - $core_y) / $row_height}]
  dict lappend segments_of_row $row_number $index
  incr index
}

proc segment_at {x y} {
  global segments segments_of_row row_height core_y
  set row_number [expr {($y - $core_y) / $row_height}]
  if {![dict exists $segments_of_row $row_number]} {
    return -1
  }
  foreach index [dict get $segments_of_row $row_number] {
    lassign [lindex $segments $index] x_min x_max
    if {$x >= $x_min && $x < $x_max} {
      return $index
    }
  }
  return -1
}

# OBSTACLES
# Taps, the clock root and other fixed cells. Movable cells are left to the legalizer.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set row_number [expr {($y - $core_y) / $row_height}]
    dict lappend occupied $row_number [list [$box xMin] [$box xMax]]
  }
}

# SAMPLE POINTS
# Every second micron of every fourth row stands for the standard-cell area in the reach test.
set samples {}
set step [ord::microns_to_dbu 2.0]
foreach segment $segments {
  lassign $segment x_min x_max y_min y_max
  if {(($y_min - $core_y) / $row_height) % 4} continue
  for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
    lappend samples [list $x [expr {($y_min + $y_max) / 2}]]
  }
}
set distances [lrepeat [llength $samples] 1e18]

proc add_centre {x y origin} {
  global centres samples distances
  lappend centres [list $x $y $origin]
  set updated {}
  foreach sample $samples distance $distances {
    lassign $sample sample_x sample_y
    set new [expr {abs($sample_x - $x) + abs($sample_y - $y)}]
    lappend updated [expr {min($distance, $new)}]
  }
  set distances $updated
}

# GROUP CENTRES
# A lattice over the core, less the points that fall on a macro or its halo.
set centres {}
for {set y [expr {$core_y + $pitch / 2}]} {$y < [$core_box yMax]} {incr y $pitch} {
  for {set x [expr {[$core_box xMin] + $pitch / 2}]} {$x < [$core_box xMax]} {incr x $pitch} {
    if {[segment_at $x $y] >= 0} {
      add_centre $x $y lattice
    }
  }
}

# Then a group on the farthest sample until every sample lies within the reach.
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} break
  set sample [lindex $samples [lsearch -exact $distances $worst]]
  add_centre {*}$sample fill
}

# One more beside the registers of each control unit, on the sample nearest their centroid.
foreach focus [dict get $plan focus] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match [dict get $focus pattern] [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 932 "No register matches [dict get $focus pattern] ([dict get $focus unit])"
  }
  set centroid_x [expr {$sum_x / $count}]
  set centroid_y [expr {$sum_y / $count}]
  set best ""
  foreach sample $samples {
    lassign $sample x y
    set distance [expr {hypot($x - $centroid_x, $y - $centroid_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $sample
    }
  }
  add_centre {*}$nearest [dict get $focus unit]
}

# CELL PLACEMENT
# Each cell takes the free sites nearest the group centre, within three rows of it.
proc free_x {row_number segment want width} {
  global occupied
  lassign $segment x_min x_max y_min y_max orient site
  set intervals {}
  if {[dict exists $occupied $row_number]} {
    set intervals [dict get $occupied $row_number]
  }
  set offset [expr {$want - $x_min}]
  set candidates [list [expr {$x_min + int(round(double($offset) / $site)) * $site}]]
  foreach interval $intervals {
    lassign $interval start end
    set after [expr {$x_min + (($end - $x_min + $site - 1) / $site) * $site}]
    set before [expr {$x_min + (($start - $width - $x_min) / $site) * $site}]
    lappend candidates $after $before
  }
  set best ""
  foreach x $candidates {
    if {$x < $x_min || $x + $width > $x_max} continue
    set clear 1
    foreach interval $intervals {
      lassign $interval start end
      if {$x < $end && $start < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $want) < abs($best - $want))} {
      set best $x
    }
  }
  return $best
}

set tie_master [$db findMaster [dict get $plan tie]]
if {$tie_master eq "NULL"} {
  utl::error FLW 933 "No [dict get $plan tie] in the libraries"
}
set cells {}
foreach entry [dict get $plan group] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    utl::error FLW 933 "No [dict get $entry master] in the libraries"
  }
  for {set number 0} {$number < [dict get $entry count]} {incr number} {
    lappend cells [list [dict get $entry kind] $number $master]
  }
}
lappend cells [list tielo 0 $tie_master]

set group_number 0
set placed 0
set kept {}
set kept_nets {}
foreach centre $centres {
  lassign $centre centre_x centre_y origin
  set group [format "g%02d" $group_number]
  set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
  $tie_net setSigType SIGNAL
  set centre_row [expr {($centre_y - $core_y) / $row_height}]

  foreach cell $cells {
    lassign $cell kind number master
    set width [$master getWidth]
    set best ""
    for {set row_number [expr {$centre_row - 3}]} {$row_number <= $centre_row + 3} {incr row_number} {
      if {![dict exists $segments_of_row $row_number]} continue
      foreach index [dict get $segments_of_row $row_number] {
        set segment [lindex $segments $index]
        set x [free_x $row_number $segment [expr {$centre_x - $width / 2}] $width]
        if {$x eq ""} continue
        set y [lindex $segment 2]
        set cost [expr {abs($x + $width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [lindex $segment 4] $row_number]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 934 "No free sites for $kind $number of spare group $group at ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"
    }
    lassign $best cost x y orient row_number
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$number"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $row_number [list $x [expr {$x + $width}]]

    # Every input is tied low
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind eq "tielo"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "dff"} {
      lappend kept $inst
    }
    incr placed
  }
  lappend kept_nets $tie_net
  utl::info FLW 935 "Spare group $group ($origin) at ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"
  incr group_number
}
# Gates and ties are kept from the resizer, flops are not, since the tree builder stops on a
# dont_touch flop. The supplies are joined first, because global_connect skips dont_touch cells.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 936 "$placed spare cells in $group_number groups, every standard-cell row within [dict get $plan reach_um] um of a group centre"
