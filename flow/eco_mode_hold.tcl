# HOLD IN ONE MODE AT ONE CORNER, FOR THE ECO
# Run in a session of its own by flow/eco_edits.tcl, once for each test mode and hold corner, since
# the ECO session times func alone at the slow and fast corners, and several corners in one session
# mix their clock latencies. Writes each endpoint whose hold slack is under ECO_HOLD_MARGIN ps, one
# "pin slack" line each, with the slack in ps.
set platform $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
suppress_message STA 1140
set corner $::env(ECO_MODE_CORNER)
define_corners $corner
# The releases that the flow's library lists name.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set release [dict get $releases $group]
    set files [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      utl::error FLW 964 "Expected one $group $vt $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}
read_db $::env(ECO_MODE_ODB)
read_spef $::env(ECO_MODE_SPEF)
cd [file dirname $::env(FLOW_DIR)]
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc constraints/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

set out [open $::env(ECO_MODE_OUT) w]
set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 \
  -endpoint_path_count 1]
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  puts $out [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
}
close $out
# A session that times nothing has read the constraints wrongly, and must not pass as clean.
set timed [llength [find_timing_paths -path_delay min -group_path_count 1]]
if {$timed == 0} {
  utl::error FLW 965 "No hold path timed in $::env(ECO_MODE) at $corner"
}
utl::info FLW 966 "[llength $ends] endpoints under the hold margin in $::env(ECO_MODE) at $corner"
