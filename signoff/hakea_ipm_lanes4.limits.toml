# The four-lane derivative of hakea_ipm: THETA_LANES = 4, so that the edge input takes one edge pixel
# every cycle with four votes per pixel. The same clocks, modes, corners and port budgets as the
# two-lane block. Its outline follows from its own synthesis at the specification's 53% utilization,
# with the same notch proportions, and is held by a goal in its configuration.
kind = "block"
kit = "ihp-sg13g2"
# The planned size of about 32,000 logic cells is the four-lane estimate; twice that is the ceiling.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.30

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.1, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "view_*"
modes = ["func"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.1, 7.6]
output_ns = [0.0, 7.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_warp_px_per_cycle"
min = 0.5

# Four lanes, read by the bench from the edge input's acceptance pattern.
[[goal]]
figure = "bench_theta_lanes"
min = 4
max = 4

# With four lanes the edge input sustains one edge pixel per cycle without back-pressure.
[[goal]]
figure = "bench_edge_px_per_cycle"
min = 0.99
