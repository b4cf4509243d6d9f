# SCAN REORDER ON THE BUILT TREE
# Chains stitched by location alone join flops from branches of the tree that are up to 200 ps
# apart, which left hold misses on 11,000 scan inputs and more hold buffers than repair could place.
# Here the chains keep their ports, lengths and lockup latches, but the flops are walked by clock
# leaf net. Inside a chain each clock runs from the latest leaf to the earliest, so a shift path
# never captures on a later edge than it launches, except within one leaf.
source $::env(FLOW_DIR)/clock_port.tcl
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# CLOCK ARRIVAL AND LEAF OF EACH SCAN FLOP
set domains {tck hclk clk_core}
foreach domain $domains {
  set flops($domain) {}
}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 960 "[$inst getName] has no clock arrival"
  }
  set domain [clock_port $iterm]
  lassign [$inst getLocation] x y
  set leaf [[$iterm getNet] getName]
  lappend flops($domain) [list $inst $x $y $leaf [$path arrival]]
  lappend members($domain,$leaf) [list $x $y]
}

# CHAIN CONTENT
# Leaves are walked in sixteen horizontal bands, alternately east and west, so each chain covers
# a compact region, as the first stitch did.
set band [expr {[[$block getDieArea] dy] / 16}]
set order {}
foreach domain $domains {
  set keys {}
  foreach flop $flops($domain) {
    lassign $flop inst x y leaf arrival
    set sum_x 0
    set sum_y 0
    foreach point $members($domain,$leaf) {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $members($domain,$leaf)]
    set row [expr {int($sum_y / $count / $band)}]
    set column [expr {$sum_x / $count}]
    lappend keys [list $inst $domain $row [expr {$row % 2 ? -$column : $column}] $leaf $arrival]
  }
  foreach key [lsort -index 2 -integer [lsort -index 3 -real [lsort -index 4 $keys]]] {
    lappend order $key
  }
}
set total [llength $order]
if {$total != [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]} {
  utl::error FLW 961 "Scan flops by clock ($total) do not match the scan flops in the block"
}

# SHIFT ORDER IN EACH CHAIN
# Each clock's run of a chain goes from the latest leaf to the earliest by the leaf's mean arrival.
set latches [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set latch_index 0
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set segment [lrange $order $first $last]

  set runs {}
  foreach domain $domains {
    set run [lsearch -all -inline -index 1 $segment $domain]
    if {![llength $run]} continue
    array unset leaf_sum
    array unset leaf_count
    foreach key $run {
      lassign $key inst domain row column leaf arrival
      set leaf_sum($leaf) [expr {[info exists leaf_sum($leaf)] ? $leaf_sum($leaf) + $arrival : $arrival}]
      incr leaf_count($leaf)
    }
    set ranked {}
    foreach key $run {
      set leaf [lindex $key 4]
      lappend ranked [list [lindex $key 0] [expr {$leaf_sum($leaf) / $leaf_count($leaf)}] $leaf [lindex $key 5]]
    }
    lappend runs [lsort -real -decreasing -index 1 [lsort -index 2 [lsort -real -decreasing -index 3 $ranked]]]
  }

  # Scan input buffer, then each run, with a lockup latch between runs of different clocks.
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set previous [[$in_buffer findITerm Y] getNet]
  set previous_inst ""
  set first_inst [lindex $runs 0 0 0]
  $in_buffer setLocation {*}[$first_inst getLocation]
  foreach run $runs {
    if {$previous_inst ne ""} {
      set latch [$block findInst [lindex $latches $latch_index]]
      incr latch_index
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      set previous [[$latch findITerm Q] getNet]
    }
    foreach entry $run {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        incr moved
      }
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }
  }

  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setLocation {*}[$previous_inst getLocation]
}
if {$latch_index != [llength $latches]} {
  utl::error FLW 962 "Used $latch_index of [llength $latches] lockup latches"
}
utl::info FLW 963 "Reordered $total scan flops in $chain_count chains, $moved scan inputs moved"

# Buffers that fed only scan inputs have no load left. Spare buffers are dont_touch and stay.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
detailed_placement
