# PORT REGISTERS ON THE MEAN ARRIVAL (SPEED GRADE 1100)
# Release 1.3's step (flow/port_clocks.tcl) with the grade's threshold. Port budgets count from the
# mean clock arrival at the core registers, and the registers on port paths must stay near it. The
# tree builder leaves a few leaves of port registers 40 ps early, and each of those gets delay buffers
# in front of its leaf buffer. Late leaves are left as they are: feeding them from higher in the tree
# made them later still, through the longer wire.
# Sign-off's window is 5% of the period, 45.45 ps at the grade. Release 1.3's routed block (run rel14)
# read 45.66 ps on the early side (idx0_wdata[33]), while its tree step had delayed no leaf and
# estimated the farthest port leaf at 42.0 ps; no swap after routing makes a clock cell slower. Here
# leaves more than 15 ps early get the buffers (25 ps in release 1.3's step), so that the early side
# starts nearer the mean. The grade's first tree (run g1, 25 ps) delayed 14 leaves and estimated the
# farthest at 27.8 ps.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow-corner latencies, midway between early and late, as the port budgets take them.
proc leaf_latencies {} {
  global block
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set leaves {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    dict lappend leaves [[$iterm getNet] getName] [dict get $corners slow]
  }
  return [dict map {name values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# PORT REGISTERS
set core_inputs [get_ports {s_axis_* edit_data* edit_last edit_valid m_axis_tready}]
set core_outputs [get_ports {s_axis_tready edit_ready m_axis_t*}]
set pins [get_fanin -to $core_outputs -startpoints_only -flat]
foreach path_end [find_timing_paths -from $core_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend pins [$path_end pin]
}
set port_leaves {}
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend port_leaves [[$clock getNet] getName]
  }
}
set port_leaves [lsort -unique $port_leaves]

# LEAF MOVES
set mean [expr {[mean_clock_arrival clk_core slow] * 1e-12}]
set leaves [leaf_latencies]
set delayed 0
foreach name $port_leaves {
  if {![dict exists $leaves $name]} continue
  set offset [expr {[dict get $leaves $name] - $mean}]
  if {$offset >= -15e-12} continue
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set input [$driver findITerm A]
  set parent [$input getNet]

  # One BUFx2 adds about 20 ps at the slow corner.
  set count [expr {int(round(-$offset / 20e-12))}]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "port_clock_delay_${delayed}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "port_clock_delay_net_${delayed}_$index"]
    $wire setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $wire
    $input connect $wire
    set parent $wire
  }
  incr delayed
}
estimate_parasitics -placement
set leaves [leaf_latencies]
set worst 0
foreach name $port_leaves {
  if {[dict exists $leaves $name]} {
    set worst [expr {max($worst, abs([dict get $leaves $name] - $mean))}]
  }
}
utl::info FLW 970 "[llength $port_leaves] leaves of port registers: $delayed delayed, farthest now [format %.1f [expr {$worst * 1e12}]] ps from the mean"
