# TEST CONTROLS
# Functional sign-off holds the scan enable off: every scan flop takes its functional input.
# The flow leaves it free, so that repair also sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
