source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design hakea_ipm
read_sdc $::env(HANDOFF_SDC)
report_checks -path_delay min_max -format end -digits 4
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts "HANDOFF SESSION END"
