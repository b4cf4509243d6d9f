# SPEED GRADE 1100: release 1.3's step (flow/eco_clock.tcl), with shared clock cells slowed for early port
# registers at its end.
# PORT REGISTERS ON THE MEAN ARRIVAL
# Extraction speeds the long wires of the gated trees more than the buffer chain that the tree builder
# put in front of the ungated island, so the island's port registers end up late. Clock buffers and
# gates on the path of the latest port register are swapped to SLVT, one at a time and nearest the
# register first, until every port register is within the target of the mean arrival. The swap keeps
# footprint and pins, so no wire changes.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set port_target $::env(ECO_PORT_TARGET)

set core_inputs [get_ports {s_axis_* edit_data* edit_last edit_valid m_axis_tready}]
set core_outputs [get_ports {s_axis_tready edit_ready m_axis_t*}]
set port_pins {}
foreach pin [get_fanin -to $core_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_pins $pin
  }
}
foreach path_end [find_timing_paths -from $core_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![get_property [$path_end pin] is_port]} {
    lappend port_pins [$path_end pin]
  }
}
set port_clock_pins {}
foreach pin $port_pins {
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}

# Sign-off counts every register on a port path, so both sides take the endpoints of every data
# input's paths and the startpoints of every output's, the scan ports' included. The reorder puts each
# chain's latest flop first, and on run s19 the head of chain 2 sat 50.3 ps after the mean at SS in
# sign-off, while the stream ports' latest sat at 40.6 ps.
set data_inputs [get_ports -quiet {s_axis_* edit_* m_axis_tready ahb_* hresetn scan_in* tms tdi}]
set early_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend early_pins [$path_end pin]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend early_pins $pin
  }
}
set early_clock_pins {}
foreach pin $early_pins {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {$clock_pin eq ""} continue
  set clocks [get_property $clock_pin clocks]
  if {[lsearch -exact [get_property $clocks full_name] clk_core] < 0} continue
  dict set early_clock_pins [get_full_name $clock_pin] $clock_pin
}
if {[dict size $early_clock_pins] < [dict size $port_clock_pins]} {
  utl::error FLW 942 "Only [dict size $early_clock_pins] registers on clk_core port paths, against [dict size $port_clock_pins] on the stream ports"
}

# The latest port register at its late arrival at the slow corner. Sign-off counts midway between the
# early and the late arrival, 29 ps less on the head of chain 2 on run s19, so the target holds with
# room. The early arrival of this session is the fast corner's, and the midway figure of each register
# that the early side uses costs minutes a swap.
proc latest_port_register {} {
  global early_clock_pins
  set mean [mean_clock_arrival clk_core slow]
  set worst ""
  set worst_offset -1e9
  dict for {name pin} $early_clock_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset > $worst_offset} {
      set worst $pin
      set worst_offset $offset
    }
  }
  return [list $worst $worst_offset]
}

# Buffers and clock gates between the clock port and a register, nearest the register first.
proc clock_path_buffers {pin} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
    lappend buffers $inst
  }
  return $buffers
}

# Each swap gains a few picoseconds, so no register can pass far below the mean. The clock-tree
# check of the routed block looks at both sides.
set swapped 0
lassign [latest_port_register] pin offset
utl::info FLW 995 [format "Latest port register %s at %+.1f ps from the mean" [get_full_name $pin] $offset]
while {$offset > $port_target && $swapped < 60} {
  set candidate ""
  foreach inst [clock_path_buffers $pin] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $name] || [string match *_ASAP7_75t_R $name]} {
      set candidate $inst
      break
    }
  }
  if {$candidate eq ""} {
    utl::warn FLW 996 "No LVT or RVT cell left on the clock path of [get_full_name $pin]"
    break
  }
  set faster [regsub {_ASAP7_75t_[LR]$} [[$candidate getMaster] getName] _ASAP7_75t_SL]
  $candidate swapMaster [[ord::get_db] findMaster $faster]
  incr swapped
  lassign [latest_port_register] pin offset
}
utl::info FLW 997 [format "%d clock cells swapped to SLVT, latest port register %s at %+.1f ps" \
  $swapped [get_full_name $pin] $offset]

# THE RESET SYNCHRONIZER IN SHIFT
# In shift the tester drives rst_core_n as a clocked input, counted from the mean clock arrival with a
# minimum of 0, into the first stage of the reset synchronizer. That flop is clocked through the chain
# of delay buffers that the tree builder put in front of the ungated island: in the third pass it sat
# 50 ps after the mean at SS and 33 ps at FF, and its hold missed by 14.6 and 17.0 ps. The flow times
# func only, where that port has no hold check, so no stage before this one sees the path. Every LVT or
# RVT cell on the flop's clock path is swapped to SLVT (about 4.8 ps each at SS, 1.5 at FF), and the
# LVT or SLVT cells on its data path from the port to RVT. The whole island's clock moves with it, so
# the setup and hold steps that follow see the new arrivals in func.
#
# Since the route stage puts the shift budget into its hold repair (flow/grt_pre.tcl), a delay cell
# stands on that data path, and the swaps are made only while the first stage's hold, on the ECO
# session's shift stand-in, is under the ECO's hold margin. Made anyway on the ninth pass's route,
# they left 69.2 ps of hold there in sign-off and put three island registers up to 52.1 ps before
# the mean at SS, over sign-off's 50.
set sync_flop {u_clock_island.u_reset_sync.first_stage$_DFF_P_}
set sync_hold 1e9
foreach path_end [find_timing_paths -to [get_pins $sync_flop/D] -path_delay min] {
  set sync_hold [expr {min($sync_hold, [sta::time_sta_ui [$path_end slack]])}]
}
if {$sync_hold == 1e9} {
  utl::error FLW 947 "No hold path timed to $sync_flop/D"
}
if {$sync_hold >= $::env(ECO_HOLD_MARGIN)} {
  utl::info FLW 948 [format "Reset synchronizer: hold %.1f ps at its first stage, no swaps" $sync_hold]
} else {
  set sync_clock [clock_path_buffers [get_pins $sync_flop/CLK]]
  set sync_swaps 0
  foreach inst $sync_clock {
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF.*_ASAP7_75t_[LR]$} $name]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
      incr sync_swaps
    }
  }
  set sync_data 0
  set iterm [sta::sta_to_db_pin [get_pins $sync_flop/D]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^BUF} $name]} break
    if {[regexp {_ASAP7_75t_(L|SL)$} $name]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R]]
      incr sync_data
    }
    set iterm [$inst findITerm A]
  }
  if {$sync_swaps == 0} {
    utl::error FLW 994 "No clock cell to swap on the path of $sync_flop"
  }
  # Those swaps left the hold at -1.1 ps at FF in sign-off (release 1.0). Two more close it. The first
  # stage itself goes to SLVT, whose hold time is shorter (+1.0 ps on a copy of the release block). And
  # the buffer that drives the root clock gate goes from LVT to RVT: it delays the whole gated tree, the
  # register that the port budgets count from included, and not the island, so the tester's rst_core_n
  # arrives later against the first stage (+2 ps at FF). Every gated register moves alike, so only paths
  # between the island and the gated tree, and ports timed from the clock's source, see the change.
  # Both buffers above the gate in RVT put the island's port registers 52 ps before the mean at SS, over
  # sign-off's 50, so only the one is swapped.
  set sync_inst [[sta::sta_to_db_pin [get_pins $sync_flop/CLK]] getInst]
  set sync_master [[$sync_inst getMaster] getName]
  if {[regexp {_ASAP7_75t_[LR]$} $sync_master]} {
    $sync_inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $sync_master _ASAP7_75t_SL]]
  }
  set root_clock [[sta::sta_to_db_pin [get_pins u_clock_island.u_root_gate.u_cell/CLK]] getNet]
  set root_driver [[$root_clock getFirstOutput] getInst]
  set root_master [[$root_driver getMaster] getName]
  if {![regexp {^BUF.*_ASAP7_75t_L$} $root_master]} {
    utl::error FLW 967 "The root gate's clock driver [$root_driver getName] is $root_master, not an LVT buffer"
  }
  $root_driver swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $root_master _ASAP7_75t_R]]
  utl::info FLW 998 [format "Reset synchronizer: %d clock cells to SLVT, %d data cells to RVT, first stage %s, root gate's driver %s to RVT" \
    $sync_swaps $sync_data [[$sync_inst getMaster] getName] [$root_driver getName]]
}

# EARLY PORT REGISTERS
# Where the reset synchronizer's swaps above speed the island's tree, a register with a clock buffer
# of its own (flow/clock_reach.tcl) gains the most: the root gate's enable flop, on the path from the
# stream inputs' wake-up, sat 52 ps before the mean at SS on the ninth pass's route, over sign-off's
# 50. A clock cell on a port register's path that drives this register alone goes to RVT, nearest the
# register first, while the register is more than the target before the mean. Shared cells stay,
# since they move their other registers too.

# The early side counts as sign-off does, midway between the early and the late arrival at the slow
# corner (the late arrival alone put the enable flop 21 ps nearer the mean than sign-off did).
proc earliest_port_register {} {
  global early_clock_pins
  set mean [mean_clock_arrival clk_core slow]
  set worst ""
  set worst_offset 1e9
  dict for {name pin} $early_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_core slow]} {
      utl::error FLW 946 "No clk_core arrival at the slow corner on $name"
    }
    set offset [expr {[sta::time_sta_ui [dict get $times clk_core slow]] - $mean}]
    if {$offset < $worst_offset} {
      set worst $pin
      set worst_offset $offset
    }
  }
  return [list $worst $worst_offset]
}

set slowed 0
lassign [earliest_port_register] pin offset
utl::info FLW 943 [format "Earliest of %d port registers %s at %+.1f ps from the mean" \
  [dict size $early_clock_pins] [get_full_name $pin] $offset]
while {$offset < -$port_target && $slowed < 20} {
  set candidate ""
  foreach inst [clock_path_buffers $pin] {
    set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {[$output getITermCount] != 2} break
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
      set candidate $inst
      break
    }
  }
  if {$candidate eq ""} {
    utl::warn FLW 944 [format "No private LVT or SLVT clock cell left on the path of %s, at %+.1f ps from the mean" \
      [get_full_name $pin] $offset]
    break
  }
  $candidate swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} [[$candidate getMaster] getName] _ASAP7_75t_R]]
  incr slowed
  lassign [earliest_port_register] pin offset
}
utl::info FLW 945 [format "%d private clock cells swapped to RVT, earliest port register %s at %+.1f ps" \
  $slowed [get_full_name $pin] $offset]

# EARLY PORT REGISTERS ON SHARED CELLS (SPEED GRADE 1100)
# Sign-off's window is 45.45 ps at the grade. On the grade's first routed block (run g2) the earliest
# port register, u_emit.u_merger.chunk1_valid, sat 43.2 ps before the mean at SS with no private clock
# cell on its path, so the step above left it, and sign-off read 43.16 ps. Here the clock cells on the
# earliest port register's path that are shared with other registers are tried too, nearest the
# register first and at most three levels up: each LVT or SLVT cell goes to RVT, which clocks every
# register below it a few ps later. A swap stays only where the earliest port register moves later and
# the latest stays within the port target or where it was; the setup and hold steps that follow see
# the new arrivals of the other registers below the cell.
set shared_slowed 0
set shared_tried {}
lassign [earliest_port_register] pin offset
while {$offset < -$port_target && $shared_slowed < 20} {
  lassign [latest_port_register] late_pin late_offset
  set late_ceiling [expr {max($late_offset, $port_target)}]
  set kept 0
  set level 0
  foreach inst [clock_path_buffers $pin] {
    if {[incr level] > 3} break
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $shared_tried [$inst getName]] >= 0 || ![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
    lappend shared_tried [$inst getName]
    set slower [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    lassign [earliest_port_register] new_pin new_offset
    lassign [latest_port_register] new_late_pin new_late_offset
    if {$new_offset > $offset && $new_late_offset <= $late_ceiling} {
      utl::info FLW 1102 [format "%s (%s) to RVT: earliest port register %s at %+.1f ps, latest %+.1f ps" \
        [$inst getName] $master [get_full_name $new_pin] $new_offset $new_late_offset]
      incr shared_slowed
      set kept 1
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {!$kept} {
    utl::warn FLW 1103 [format "No clock cell within three levels slows %s, at %+.1f ps from the mean" \
      [get_full_name $pin] $offset]
    break
  }
  lassign [earliest_port_register] pin offset
}
utl::info FLW 1104 [format "%d shared clock cells swapped to RVT, earliest port register %s at %+.1f ps" \
  $shared_slowed [get_full_name $pin] $offset]
