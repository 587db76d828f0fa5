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

# DATA SLEW IN THE FLOW
# Repair holds every data net to 1.0 ns of slew, where the kit allows 2.5 ns.
# In the whole run of 3a32e1c the blend's select path ran through a sg13g2_nor4_1 driving 56 fF at
# 1.50 ns, which only the routed ECO could mend. Sign-off's modes keep the kit's limits.
set_max_transition 1.0 [current_design]
