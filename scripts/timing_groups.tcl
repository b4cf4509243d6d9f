# SETUP ENDPOINTS BY GROUP
# Times a placed or routed block at one corner against the constraints that SDC names, and sorts
# every setup endpoint under SLACK_BELOW ps into groups: input-port paths, output-port paths, SRAM
# inputs, clock-gate enables, and the internal paths by the unit that holds the capture register. For
# each group it prints the count of failing endpoints (under 0), the count under SLACK_BELOW, the worst
# slack and the worst path's start and end, and writes one TSV line an endpoint.
#   ODB        the block
#   SPEF       its parasitics, or "placement" / "global_routing" for the flow's estimates
#   SDC        the func constraints (run from the project's root, which they source from)
#   CORNER     SS (default), TT or FF
#   SLACK_BELOW  in ps, default 100
#   OUT        the TSV of endpoints
#   IDEAL      1 for a block without its clock tree: clocks stay ideal
# Slacks are in the constraints' unit, ps. Any failure to read or time the block ends the run with an error.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set below [expr {[info exists ::env(SLACK_BELOW)] ? $::env(SLACK_BELOW) : 100}]
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set release [dict get $releases $group]
    set files [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "timing_groups: expected one $group $vt $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}
read_db $::env(ODB)
set parasitics $::env(SPEF)
if {$parasitics eq "placement"} {
  # The flow's estimates: the platform's wire values, clock wires on M5 as the tree step sets them.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  # The routes that the global route's database holds; OpenROAD estimates nothing from a guide file.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $text -> partly] || $partly > 0} {
    error "timing_groups: the global route in the database leaves nets partly unannotated: $text"
  }
} else {
  read_spef $parasitics
}
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC)
if {!$ideal} {
  foreach clock [all_clocks] { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} { return $unit }
  return top
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $below]
if {[llength $ends] == 0 && $below > 0} {
  error "timing_groups: no setup endpoint under $below ps, which a timed block always has"
}
set out [open $::env(OUT) w]
puts $out "group\tslack_ps\tstart\tend"
set groups {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  if {[get_property $end_pin is_port]} {
    set group "output ports"
  } elseif {[get_property $start_pin is_port]} {
    set group "input ports"
  } else {
    set master [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] getName]
    if {[string match fakeram* $master]} {
      set group "SRAM inputs"
    } elseif {[string match ICG* $master]} {
      set group "clock-gate enables"
    } else {
      set group "internal [unit_of $end]"
    }
  }
  puts $out "$group\t[format %.1f $slack]\t$start\t$end"
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 $slack $start $end]
  }
  lassign [dict get $groups $group] failing count worst worst_start worst_end
  incr count
  if {$slack < 0} { incr failing }
  if {$slack < $worst} { lassign [list $slack $start $end] worst worst_start worst_end }
  dict set groups $group [list $failing $count $worst $worst_start $worst_end]
}
close $out
set rows {}
dict for {group entry} $groups { lappend rows [list $group {*}$entry] }
puts [format "%-28s %7s %7s %9s  %s" group failing "<$below" worst_ps "worst path"]
set failing_total 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row group failing count worst start end
  incr failing_total $failing
  puts [format "%-28s %7d %7d %9.1f  %s -> %s" $group $failing $count $worst $start $end]
}
puts "timing_groups: $failing_total failing endpoints, [llength $ends] under $below ps at $corner, [dict size $groups] groups"
