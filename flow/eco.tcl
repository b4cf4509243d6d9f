# ECO ON THE ROUTED BLOCK
# The tree and global-route repairs work on estimated wires. Here the routed block is extracted and
# timed in func at both corners. Late port registers are pulled in by clock cell swaps, setup and
# hold paths under the ECO margins are repaired, and load pins over the ECO's slew figure get a faster
# driver, all with the rest of the routing kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/layer_rc.tcl

cd [file dirname $::env(FLOW_DIR)]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The reset input's first stage is timed for hold only in shift, where the tester drives rst_core_n
# from the mean clock arrival with a zero minimum delay. The func constraints drop that check, so the
# shift budget stands in for it here, so that the ECO's hold figures and swaps include that path. The
# stand-in reads about 4 ps below sign-off's shift figure on the same block.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
unset_path_exceptions -hold -from [get_ports rst_core_n]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# The timer's worst-slack figure can lag after cell swaps, so the worst path of each group is read.
proc eco_worst_slack {kind} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# The database file is extracted by a separate OpenROAD (flow/eco_extract.tcl), and the SPEF is read
# here for both corners. Swaps of threshold flavour keep every wire, so one extraction serves them.
proc extracted_slack {odb} {
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
  set setup [eco_worst_slack max]
  set hold [eco_worst_slack min]
  utl::info FLW 990 [format "Extracted slack: setup %.1f ps, hold %.1f ps" $setup $hold]
  return [list $setup $hold]
}

# CHECK
lassign [extracted_slack $::env(RESULTS_DIR)/5_route.odb] setup hold
source $::env(FLOW_DIR)/eco_clock.tcl
set setup [eco_worst_slack max]
set hold [eco_worst_slack min]
utl::info FLW 976 [format "After the clock swaps: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end
if {$setup < $setup_margin} {
  source $::env(FLOW_DIR)/eco_setup.tcl
}
if {$hold < $hold_margin} {
  source $::env(FLOW_DIR)/eco_hold.tcl
}
source $::env(FLOW_DIR)/eco_slew.tcl
# Edits that need new cells (flow/eco_edits.tcl) route the changed nets again, as hold buffers do.
# Without new cells (none needed, or ECO_NEW_CELLS = 0), the block is written as the swaps leave it.
source $::env(FLOW_DIR)/eco_edits.tcl
set targets [eco_edit_targets]
if {!$::env(ECO_NEW_CELLS) || ([llength $targets] == 0 && $hold >= 0)} {
  if {[llength $targets] > 0} {
    set clocks [llength [lsearch -all -index 0 $targets clock]]
    set holds [llength [lsearch -all -index 0 $targets hold]]
    utl::warn FLW 989 "$clocks clock pins over the slew figure and $holds test-mode hold endpoints left without new cells (ECO_NEW_CELLS = 0)"
  }
  if {$hold < 0} {
    utl::warn FLW 999 [format "Hold slack %.1f ps left without buffers (ECO_NEW_CELLS = 0)" $hold]
  } else {
    utl::info FLW 991 "No hold buffers needed"
  }
  report_tns
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# NEW CELLS AND HOLD BUFFERS
# The edits' cells go in, and what the swaps leave of hold is repaired with buffers. Cells that exist now stay where they are. Only new
# buffers are legalized, and only their nets are routed again, though detailed routing still takes
# most of an hour.
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Only hold is repaired with buffers. The resizer's setup repair, even by sizing alone, estimates each
# changed net from global routes, which a routed block no longer holds, and stopped with RSZ-0074
# however they were given back, so setup gets the threshold swaps alone.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set edited_nets [eco_edits $targets]
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $edited_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 993 "Edited net $name not found"
  }
  dict set nets $name $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "[llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_end.rpt
# The router gets the flow's own arguments, as in its detailed-route step.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop with DRT-1231, a pin without an access point, on a cell whose nets were not
# touched. The wires of every net on such a cell are then taken away too, and the router runs again,
# at most twice more.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $pins] == 0} {
    utl::error FLW 987 "Detailed route of the ECO failed in attempt $attempt: $message"
  }
  foreach {match name} $pins {
    # The router prints the database's name, brackets escaped as they are stored.
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 988 "Cell $inst_name of a pin without access point not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 981 "Wires of [$net getName] taken away after DRT-1231 on $name"
      }
    }
  }
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
lassign [extracted_slack $::env(RESULTS_DIR)/5_route.odb] setup hold
report_tns
# The test modes' hold on the routed block, for the log.
eco_mode_hold_pins $::env(RESULTS_DIR)/5_route.odb
