# FUNCTIONAL MODE
source $::env(IPM_FUNC_SDC)

# SCAN IN THE FLOW
# The flow times the functional mode with the scan enable left free, so that repair also sees
# the shift paths. Sign-off holds the enable at 0 in this mode and at 1 in shift, so it is a
# static level and its own paths to the 10,800 scan flops are never timed here.
set_false_path -from [get_ports scan_en]

# The scan data ports reach only scan inputs and chain ends, which move only in shift mode at
# its 40 ns clock. Their setup belongs to that mode, and their hold is still repaired here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
