set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The committed SDC is read again here, because the copy the flow carries has dropped whatever matched nothing.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no} $line]} {
    lappend failures "constraint: $line"
  }
}

utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Cells are not on their rows yet, so the grid is checked as a floorplan.
source $::env(FLOW_DIR)/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts $failure
}
if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] placement checks failed"
}
utl::info FLW 931 "Constraints, macros and supplies pass the placement checks"
