include = ["signoff/hakea_ipm_lanes4.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "design_lanes4.json"

# Power of the four-lane derivative while it votes at the edge input's full rate, one beat a cycle from
# 7.5 to 44 us of the run, reported beside the sustained warp's (plan, Four-lane derivative)

[files]
synth = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4/1_2_yosys.v"
odb = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4_eco/6_final.odb"
gds = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4_eco/6_final.gds"

[power]
workload = "test=sustained_vote"
from_ns = 7500
to_ns = 44000
