# Usage: CORNER=SS|TT|FF ODB=... SPEF=... [SDC=...] [PORT_LIMIT=ps] openroad -exit scripts/clock_tree.tcl
#        CORNER=... ODB=... PARASITICS=placement|global_routing openroad -exit ...
# Insertion delay, skew and clock-pin slew of clk_core on the routed block, at one corner, with the
# port registers' distance from the mean arrival, and each SRAM clock pin's slew and arrival against
# the mean and against the registers that it exchanges data with. Fails where the plan's clock
# targets are missed. Without SPEF it judges the tree step's or the global route's database on the
# flow's own estimates, with the same figures and the worst slack of the SRAMs' paths.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# Sign-off's port window, 5% of the clk_core period (PORT_LIMIT, in ps, for the speed grade 1100), and
# the func constraints (SDC).
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 50.0}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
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
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set source "extracted parasitics ($spef)"
} elseif {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  # The flow's own estimates: the platform's layer and wire values, the clock wires on M5 as the
  # tree step sets them (flow/cts_pre.tcl), and at the global route the routes that the database
  # holds. read_guides is not used: OpenROAD estimates no parasitics from a guide file (GRT-0008), and
  # with it every global-route figure of this script came from partly unannotated nets.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$parasitics
  if {$parasitics eq "global_routing"} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated} $text -> partly] || $partly > 0} {
      puts "FAIL: the global route in the database leaves nets partly unannotated: $text"
      exit 1
    }
  }
  set source "$parasitics estimates"
} else {
  puts "FAIL: give SPEF, or PARASITICS as placement or global_routing"
  exit 1
}
puts "parasitics: $source"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# REGISTER ARRIVALS
# Every arrival is taken midway between early and late, as sign-off takes it.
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
# Sign-off's set: every register on a data input's paths or an output's, the scan ports' included.
# The stream ports alone missed the head of scan chain 2 on run s19, 50.3 ps after the mean in sign-off.
set inputs [get_ports {s_axis_* edit_* m_axis_tready ahb_* hresetn scan_in* tms tdi}]
set port_cells {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_cells [dict filter $port_cells script {cell value} {dict exists $arrivals $cell}]
set worst 0.0
set worst_cell ""
set over 0
foreach cell [dict keys $port_cells] {
  set offset [expr {[dict get $arrivals $cell] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_cell $cell
  }
  if {abs($offset) > $port_limit} {
    incr over
  }
}
puts [format "port registers on clk_core: %d, farthest %+.1f ps from the mean (%s), %d over %.0f ps" \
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

# SRAM CLOCK PINS
# Each SRAM clock pin is held to the register pins' limit at TT. Its arrival, midway between early and
# late like a register's, is given against the mean of the registers and against the mean of its
# partners: the registers that its inputs come from and that its outputs reach.
set srams {}
foreach cell [get_cells *] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend srams $cell
  }
}
if {[llength $srams] != 11} {
  puts "FAIL: expected 11 SRAMs, found [llength $srams]"
  exit 1
}
proc register_cells {pins arrivals} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $name]} {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}
set sram_slow 0
set sram_slews {}
set sram_offsets {}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set slew [get_property $clock_pin slew_max]
  set late [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  if {$slew eq "" || $late eq "" || $early eq ""} {
    puts "FAIL: SRAM clock pin $name/clk is not timed"
    exit 1
  }
  set arrival [expr {($late + $early) / 2.0}]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[get_name $pin] eq "clk"} continue
    if {$direction eq "input"} { lappend inputs $pin }
    if {$direction eq "output"} { lappend outputs $pin }
  }
  set partners [lsort -unique [concat \
    [register_cells [get_fanin -to $inputs -startpoints_only -flat] $arrivals] \
    [register_cells [get_fanout -from $outputs -endpoints_only -flat] $arrivals]]]
  if {[llength $partners] == 0} {
    puts "FAIL: no partner registers found for $name"
    exit 1
  }
  set sum 0.0
  foreach partner $partners {
    set sum [expr {$sum + [dict get $arrivals $partner]}]
  }
  set partner_mean [expr {$sum / [llength $partners]}]
  puts [format "SRAM clock pin %s: slew %.1f ps, arrival %.1f ps, %+.1f from the mean, %+.1f from its %d partner registers (mean %.1f)" \
    $name/clk $slew $arrival [expr {$arrival - $mean}] [expr {$arrival - $partner_mean}] [llength $partners] $partner_mean]
  lappend sram_slews $slew
  lappend sram_offsets [expr {$arrival - $mean}]
  if {$slew > $slew_limit} {
    incr sram_slow
  }
}
puts [format "SRAM clock-pin slew: %.1f to %.1f ps, %d of %d pins over %.0f ps" \
  [tcl::mathfunc::min {*}$sram_slews] [tcl::mathfunc::max {*}$sram_slews] $sram_slow [llength $srams] $slew_limit]
puts [format "SRAM clock arrival: %+.1f to %+.1f ps from the mean" \
  [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]

# SLACK
# The worst slack of the whole block and of the SRAMs' own paths, into their inputs and out of their
# outputs, in the func constraints at this corner, for the record of the tree (sign-off judges slack).
proc worst_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $srams] {
  if {[get_name $pin] eq "clk"} continue
  set direction [get_property $pin direction]
  if {$direction eq "input"} { lappend sram_inputs $pin }
  if {$direction eq "output"} { lappend sram_outputs $pin }
}
foreach delay {max min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "%s: worst %.1f ps; into SRAMs %s ps, out of SRAMs %s ps" $kind \
    [expr {[sta::worst_slack_cmd $delay] * 1e12}] \
    [worst_pin_slack $sram_inputs slack_$delay] [worst_pin_slack $sram_outputs slack_$delay]]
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
if {$corner eq "TT" && $sram_slow > 0} {
  puts "FAIL: SRAM clock-pin slew over $slew_limit ps at TT"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "CLOCK TREE CHECK PASSED at $corner"
