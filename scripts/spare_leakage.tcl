# Usage: CORNER=SS|TT ODB=... OUT=... openroad -exit scripts/spare_leakage.tcl
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $releases $group].lib*]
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
read_db $::env(ODB)

# LEAKAGE
# Leakage does not depend on activity, so no workload is read.
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  puts "FAIL: no spare cells"
  exit 1
}
set spare_leakage 0.0
utl::redirectStringBegin
report_power -instances $spares -format json
set report [utl::redirectStringEnd]
foreach line [split $report "\n"] {
  if {[regexp {"leakage": ([-0-9.e+]+)} $line -> value]} {
    set spare_leakage [expr {$spare_leakage + $value}]
  }
}
# The block's standard cells, without the SRAMs, for comparison.
package require json
utl::redirectStringBegin
report_power -format json
set design [json::json2dict [utl::redirectStringEnd]]
set block_leakage 0.0
foreach group {Sequential Combinational Clock} {
  if {![dict exists $design $group leakage]} {
    puts "FAIL: no $group leakage in the block's power report"
    exit 1
  }
  set block_leakage [expr {$block_leakage + [dict get $design $group leakage]}]
}
set out [open $::env(OUT) w]
puts $out [format {{"corner": "%s", "spare_cells": %d, "spare_leakage_uw": %.4f, "block_leakage_uw": %.3f}} \
  $corner [llength $spares] [expr {$spare_leakage * 1e6}] [expr {$block_leakage * 1e6}]]
close $out
puts [format "spare leakage at %s: %.4f uW in %d cells, block %.3f uW" $corner [expr {$spare_leakage * 1e6}] \
  [llength $spares] [expr {$block_leakage * 1e6}]]
