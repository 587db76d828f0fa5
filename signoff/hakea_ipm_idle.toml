include = ["signoff/hakea_ipm.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "design.json"

# Power with no beat, vote, memory access or warp, in the run's last 7 us, for the frame average
# (plan, Power)

[files]
synth = "build/flow/results/ihp-sg13g2/hakea_ipm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hakea_ipm/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hakea_ipm/eco/6_final.gds"

[power]
workload = "test=sustained_vote"
from_ns = 99500
to_ns = 106400
