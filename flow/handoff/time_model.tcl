source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(HANDOFF_WRAPPER)
link_design hakea_ipm_top
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
boundary_slacks $::env(HANDOFF_SLACKS)
puts "HANDOFF SESSION END"
