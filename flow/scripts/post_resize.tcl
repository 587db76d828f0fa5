# SETUP REPAIR
# repair_design sizes only for slew and load, which leaves weak gates on long wires. One setup
# pass here sizes them, so the placed netlist is judged with its drivers matched to the wires.
repair_timing_helper -setup

# SUPPLY PINS
# Buffers added by both repairs join the supplies by the rules that the power grid stored.
global_connect
