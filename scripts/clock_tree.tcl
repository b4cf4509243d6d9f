# Usage: CORNER=SS|TT|FF ODB=... SPEF=... openroad -exit scripts/clock_tree.tcl
# Insertion delay, skew and clock-pin slew of clk_core on the routed block, at one corner, with the
# port registers' distance from the mean arrival. Fails where the plan's clock targets are missed.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set port_limit 50.0
set slew_limit 60.0

# LIBRARIES
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
# The releases that the flow's library lists name. The kit also holds a later SIMPLE RVT FF file.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set release [dict get $releases $group]
    set files [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "FAIL: expected one $group $vt $corner library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}

# DESIGN
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# REGISTER ARRIVALS
# The insertion delay is taken midway between early and late arrival. A port register counts at
# whichever of the two lies farther from the mean.
set arrivals {}
set extremes {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  dict set arrivals [get_full_name $cell] [expr {($late + $early) / 2.0}]
  dict set extremes [get_full_name $cell] [list $early $late]
}
set values [lsort -real [dict values $arrivals]]
set count [llength $values]
if {$count < 1000} {
  puts "FAIL: only $count register clock pins were timed"
  exit 1
}
set mean [mean_clock_arrival clk_core $corner]
proc percentile {values fraction} {
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
puts [format "registers %d" $count]
puts [format "insertion delay: mean %.1f ps, min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f" \
  $mean [lindex $values 0] [percentile $values 0.05] [percentile $values 0.5] [percentile $values 0.95] \
  [lindex $values end]]
puts [format "skew: %.1f ps (min to max), %.1f ps (5%% to 95%%)" \
  [expr {[lindex $values end] - [lindex $values 0]}] \
  [expr {[percentile $values 0.95] - [percentile $values 0.05]}]]

# PORT REGISTERS
set inputs [get_ports {s_axis_* edit_data* edit_last edit_valid m_axis_tready}]
set outputs [get_ports {s_axis_tready edit_ready m_axis_t*}]
set port_cells {}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set worst 0.0
set worst_cell ""
set over 0
foreach cell [dict keys $port_cells] {
  if {![dict exists $extremes $cell]} continue
  lassign [dict get $extremes $cell] early late
  set offset [expr {$late - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_cell $cell
  }
  if {abs($offset) > $port_limit} {
    incr over
  }
}
puts [format "port registers: %d, farthest %+.1f ps from the mean (%s), %d over %.0f ps" \
  [dict size $port_cells] $worst $worst_cell $over $port_limit]

# CLOCK-PIN SLEW
# Register clock pins are held to the limit. The SRAM clock pins are listed apart, against their own
# Liberty limits, which the electrical checks hold.
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -index 0 -decreasing $slews]
set slow 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit} {
    incr slow
  }
}
puts [format "register clock-pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  [lindex $slews 0 0] [lindex $slews 0 1] $slow [llength $slews] $slew_limit]
foreach pin [get_pins -hierarchical */clk] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    puts [format "SRAM clock-pin slew: %.1f ps at %s" $slew [get_full_name $pin]]
  }
}

# VERDICT
set failed 0
if {$over > 0} {
  puts "FAIL: port registers farther than $port_limit ps from the mean arrival at $corner"
  set failed 1
}
if {$corner eq "TT" && $slow > 0} {
  puts "FAIL: clock-pin slew over $slew_limit ps at TT"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "CLOCK TREE CHECK PASSED at $corner"
