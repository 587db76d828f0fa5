# TIMING OF THE CHANGED DATABASE
# Run by flow/change/apply.tcl in an OpenROAD process of its own, on a copy of the changed database:
# OpenROAD's extraction re-encodes the wires of every net that it reads (all 2,744 nets on the SRAM
# pins of the base changed so, and their pin patches went, which left Metal2 width and space markers),
# so the changed database itself is never extracted. Every corner of the flow is loaded, so each slack
# is the worst over them. For each pin named in CHANGE_TIMED_PINS (one INSTANCE/PIN a line) it prints
# "hold PIN SLACK", "setup PIN SLACK" and "slew PIN SLACK", the last from the slew violators at the
# flow's limit, or "slew PIN met" for a pin within it; then the worst slacks and every violator.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_timing.odb 6_0_base.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_change.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_change.spef
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_slacks [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} {
    dict set slew_slacks $pin $slack
  }
}
set in [open $::env(CHANGE_TIMED_PINS) r]
foreach name [split [string trim [read $in]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set pin [get_pins $name]
  puts [list hold $name [get_property $pin slack_min]]
  puts [list setup $name [get_property $pin slack_max]]
  puts [list slew $name [expr {[dict exists $slew_slacks $name] ? [dict get $slew_slacks $name] : "met"}]]
}
close $in
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
