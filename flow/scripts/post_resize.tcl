# SETUP REPAIR
# repair_design sizes only for slew and load, which leaves weak gates on long wires. One setup
# pass here sizes them, so the placed netlist is judged with its drivers matched to the wires.
# Clocks are still ideal here, but in the built tree each gate clone is clocked one gate and one
# leaf buffer ahead of its registers, about 0.4 ns at slow (run tree_1). The pass sees that lead
# as a latency on the gates' clock pins, which is taken off again after it.
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == CLK"]
set_clock_latency -0.4 $gate_clock_pins
repair_timing_helper -setup
unset_clock_latency $gate_clock_pins

# SUPPLY PINS
# Buffers added by both repairs join the supplies by the rules that the power grid stored.
global_connect
