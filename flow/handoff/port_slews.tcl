source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# PORT TRANSITIONS
# The transition that each data input's assumed driver gives at the port, so that the model is
# characterized with it but without the driver's own delay. A pin's slew can only be read after a
# timing update, because get_property crashes the timer before one.
report_worst_slack -max
set out [open $::env(HANDOFF_TRANSITIONS) w]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    puts $out "set_input_transition -$edge [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
  }
}
close $out
