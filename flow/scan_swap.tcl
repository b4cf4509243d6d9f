set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay off the chains: every synchronizer's first stage, and both stages of the core reset
# synchronizer. The TAP's asynchronously reset flops have no scan twin and stay as they are.
set unscanned {*.first_stage* u_clock_island.reset_released*}

foreach pattern $unscanned {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 910 "No flop matches the unscanned pattern $pattern"
  }
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} continue
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 911 "Swapped $swapped flops for scan flops"

# CLOCK GATE TEST ENABLE
# Synthesis ties SE of the gates that it inserts low. They must open while the chains shift.
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    lappend ties $net
  }
  $enable disconnect
  $enable connect $scan_enable
}

# Tie cells left with no load go away.
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
