# CLOCK-PIN SLEW AT THE TYPICAL CORNER, FOR THE ECO
# Run in a session of its own by flow/eco.tcl, since the ECO session loads only the slow and fast
# corners and sign-off bounds clock-pin slew at the typical one. Writes each flip-flop clock pin whose
# slew is over ECO_CLOCK_SLEW ps, one "pin slew" line each.
set platform $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
suppress_message STA 1140
define_corners TT
# The releases that the flow's library lists name.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set release [dict get $releases $group]
    set files [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      utl::error FLW 972 "Expected one $group $vt TT library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}
read_db $::env(ECO_SLEW_ODB)
read_spef $::env(ECO_SLEW_SPEF)
cd [file dirname $::env(FLOW_DIR)]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(ECO_SLEW_OUT) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr count
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    puts $out [list [get_full_name $pin] $slew]
  }
}
close $out
if {$count < 1000} {
  utl::error FLW 973 "Only $count register clock pins were timed at TT"
}
