include = ["signoff/hakea_ipm.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "design.json"

# Power while the block votes at the edge input's full rate, one beat every two cycles from 7.5 to
# 80 us of the run, reported beside the sustained warp's (plan, Power)

[files]
synth = "build/flow/results/ihp-sg13g2/hakea_ipm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hakea_ipm/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hakea_ipm/eco/6_final.gds"

[power]
workload = "test=sustained_vote"
from_ns = 7500
to_ns = 80000
