# SETUP REPAIR
# repair_design sizes only for slew and load, which leaves weak gates on long wires. One setup
# pass here sizes them, so the placed netlist is judged with its drivers matched to the wires.
# Clocks are still ideal here, but in the built tree each gate clone is clocked one gate and one
# leaf buffer ahead of its registers, about 0.4 ns at slow (run tree_1). The pass bounds the paths
# into the gates' enable pins by that lead in each clock, and the bound is taken off again after it.
# Crossings between the clocks stay false, since a false path outranks a delay bound. A latency on
# the gates' clock pins would also tighten every path into a gated register.
set gate_lead 0.4
set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
foreach clock_name {clk hclk} {
  set clock [get_clocks $clock_name]
  set_max_delay -from $clock -to $enable_pins [expr {[get_property $clock period] - $gate_lead}]
}
repair_timing_helper -setup
unset_path_exceptions -to $enable_pins

# SUPPLY PINS
# Buffers added by both repairs join the supplies by the rules that the power grid stored.
global_connect
