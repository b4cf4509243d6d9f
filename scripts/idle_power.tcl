# LIBRARIES AND DESIGN
# The SRAMs are linked as black boxes, so their power is left out. OpenSTA spreads dumped activity only
# along paths from timing roots, and behind a macro's clock-to-output arc the read data and the logic it
# feeds would otherwise count as never switching. As black boxes their read data nets become roots.
suppress_msg 1212
foreach path $::env(IDLE_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(IDLE_NETLIST)
link_design jihlava_psr
set macros [dict create]
foreach macro [get_cells -filter "ref_name =~ $::env(IDLE_MACROS)"] {
  dict set macros [get_full_name $macro] 1
}
puts "POWER macros [dict size $macros]"

# CONSTRAINTS
# The clock tree is in the netlist, so its slews are computed rather than taken as ideal.
read_sdc [expr {[info exists ::env(IDLE_SDC)] ? $::env(IDLE_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(IDLE_SPEF) ne ""} {
  read_spef $::env(IDLE_SPEF)
  report_parasitic_annotation
}

# ACTIVITY
# A gated clock pin with no edge in the window is the expected case in idle, so its warning is dropped.
suppress_msg 1453
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation

# POWER
report_power
report_power -format json -digits 6 > $::env(IDLE_OUT)/design_power.json

# ACTIVITY SOURCES
# Counted after the power report, which settles the activities. An ungated clock pin that the activity
# search does not reach takes its clock's rate from the constraints.
set origins [dict create vcd 0 constant 0 clock 0 other 0]
set first_other ""
foreach pin [get_pins */*] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  # An unconnected pin gives the net NULL.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if {[dict exists $origins $origin]} {
    dict incr origins $origin
  } else {
    dict incr origins other
    if {$first_other eq ""} {
      set first_other "[get_full_name $pin] $origin"
    }
  }
}
puts "POWER pins [join $origins]"
if {$first_other ne ""} {
  puts "POWER first other $first_other"
}
