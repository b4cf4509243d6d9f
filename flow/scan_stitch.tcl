set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

source $::env(FLOW_DIR)/clock_port.tcl

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS BY CLOCK
# Chains run through the tck flops, then hclk, then clk_core, so most chains start and end in clk_core.
set domains {tck hclk clk_core}
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {[lsearch $domains $port] < 0} {
    utl::error FLW 923 "Scan flop [$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# STITCH ORDER
# Each domain is walked in sixteen horizontal bands, alternately east and west, and cut into
# chains of equal length, so that neighbours on a chain are neighbours on the die.
set band [expr {[[$block getDieArea] dy] / 16}]
set order {}
foreach domain $domains {
  set rows {}
  foreach flop $flops($domain) {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend rows [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
    lappend order [list [lindex $flop 0] $domain]
  }
}
set total [llength $order]
utl::info FLW 924 "Stitching $total scan flops into $chain_count chains"

# CHAINS
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  # Scan input, through its own port buffer.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  lassign [[lindex $order $first 0] getLocation] x y
  set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $net
  set previous [output_net $buffer Y]
  set previous_domain ""

  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $order $index] inst domain
    # A lockup latch on the last clock holds the bit for half a cycle where the chain changes clock.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      lassign [$previous_inst getLocation] x y
      set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup_$latches" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [output_net $latch Q]
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_inst $inst
    set previous_domain $domain
  }

  # Scan output, through a new port buffer in place of the synthesis tie.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  lassign [$previous_inst getLocation] x y
  set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $port connect $net
  utl::info FLW 925 "Chain $chain: [expr {$last - $first + 1}] flops"
}
utl::info FLW 926 "Inserted $latches lockup latches"

# Port buffers and ties that the chains left without a load go away, along with what fed only them.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      set pin H
    } elseif {[string match TIELO* $master]} {
      set pin L
    } elseif {[string match BUF* $master]} {
      set pin Y
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
