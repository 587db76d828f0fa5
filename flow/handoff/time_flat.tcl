source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design hakea_ipm

# CHECK RUN
# The SDC's derates, and each data input at its driver's transition without the driver, as the
# model was characterized. The parasitics are read after the SDC, because a load that is set
# later is timed without the resistance of the port's wire.
read_sdc $::env(HANDOFF_CHECK_SDC)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
clock_arrivals $::env(HANDOFF_REFERENCE_PINS) $::env(HANDOFF_OUT_PREFIX)check_arrivals.txt
boundary_slacks $::env(HANDOFF_OUT_PREFIX)check_slacks.txt

# CONTEXT RUN
# The hand-off SDC's drivers are added back. A driving cell takes precedence over an input
# transition.
read_sdc $::env(HANDOFF_CONTEXT_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
clock_arrivals $::env(HANDOFF_REFERENCE_PINS) $::env(HANDOFF_OUT_PREFIX)context_arrivals.txt
boundary_slacks $::env(HANDOFF_OUT_PREFIX)context_slacks.txt
worst_slacks $::env(HANDOFF_OUT_PREFIX)context_worst.txt
puts "HANDOFF SESSION END"
