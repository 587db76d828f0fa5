include = ["signoff/hakea_ipm.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "build/change/design.json"

# The metal-only change of release 1.3 on the base's final database (plan, Change flow)
[files]
synth = "build/flow/results/ihp-sg13g2/hakea_ipm/change/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hakea_ipm/change/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hakea_ipm/change/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/hakea_ipm/eco/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "a change after tape-out is made in the metal masks only, on spare cells that the base carries"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan's estimate for this change (Change flow)
[[goal]]
figure = "nets_rerouted"
max = 250

[power]
workload = "test=sustained_warp"
from_ns = "warp_start_ns"
to_ns = "warp_end_ns"
