# TIMING OF THE CHANGED DATABASE
# Run by flow/change/apply.tcl in an OpenROAD process of its own, on a copy of the changed database:
# OpenROAD's extraction re-encodes the wires of every net that it reads (all 2,744 nets on the SRAM
# pins of the base changed so, and their pin patches went, which left Metal2 width and space markers),
# so the changed database itself is never extracted. Prints the hold slack of each pin named in
# CHANGE_HOLD_PINS (one INSTANCE/PIN a line) as "hold PIN SLACK", then the worst slacks and the slew
# and capacitance violators.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_timing.odb 6_0_base.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_change.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_change.spef
}
set in [open $::env(CHANGE_HOLD_PINS) r]
foreach name [split [string trim [read $in]] "\n"] {
  if {$name ne ""} {
    puts [list hold $name [get_property [get_pins $name] slack_min]]
  }
}
close $in
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
