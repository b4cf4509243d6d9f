# SPEED GRADE 1100: mbist constraints of jihlava_psr_1100, the grade's func constraints with the
# BIST select held.
source grade1100/constraints/func.sdc

# BIST MUX SELECT
# The BIST select register holds every SRAM wrapper's mux on the sequencer's port while March C- runs,
# so this mode times the BIST paths into the macros and leaves the functional ones to func.
# The register is named after the net that it drives at the top level.
set bist_select_register "bist_select"
set bist_select_flop [get_cells "${bist_select_register}\$*"]
foreach pin [get_pins -of_objects $bist_select_flop -filter "direction == output"] {
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}
