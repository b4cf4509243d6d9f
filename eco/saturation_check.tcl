# Usage: ECO_ODB=... ECO_NETS=... ECO_MARKERS=... openroad -exit eco/saturation_check.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# AREA
# The scratch block saw every held net as special wires, and the router's own check there skips some
# rules against them (corner spacing among them), so the changed nets are checked here among the
# regular wires of the whole block, in a box round their pins.
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ECO FAIL: changed net $name is not in the block"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set inner [list [expr {$x0 - 5 * $units}] [expr {$y0 - 5 * $units}] [expr {$x1 + 5 * $units}] [expr {$y1 + 5 * $units}]]
set outer [list [expr {$x0 - 10 * $units}] [expr {$y0 - 10 * $units}] [expr {$x1 + 10 * $units}] [expr {$y1 + 10 * $units}]]

# CHECK
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(13 * $units / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report $::env(ECO_MARKERS).rpt
drt::check_drc -box $outer -output_file $report -marker_name eco

# MARKERS ON THE CHANGED NETS
# A marker counts where one of its sources is a changed net and it lies inside the inner box, away
# from the edge of the checked area.
set markers [open $::env(ECO_MARKERS) w]
set count 0
set handle [open $report]
set type ""
set nets {}
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set nets {}
  } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
    set nets [lmap source $sources { regsub {^net:} $source {} }]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> ax ay bx by layer]} {
    set ours [lmap net $nets { expr {[dict exists $changed $net] ? $net : [continue]} }]
    if {[llength $ours] == 0} continue
    lassign $inner ix0 iy0 ix1 iy1
    if {$ax * $units < $ix0 || $bx * $units > $ix1 || $ay * $units < $iy0 || $by * $units > $iy1} continue
    puts $markers [list $layer $ax $ay $bx $by [string map {" " _} $type] {*}$nets]
    incr count
  }
}
close $handle
close $markers
puts "ECO check: $count markers on the changed nets"
