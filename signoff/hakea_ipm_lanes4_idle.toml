include = ["signoff/hakea_ipm_lanes4.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "design_lanes4.json"

# Power of the four-lane derivative with no beat, vote, memory access or warp, in the 6.7 us before the
# run's closing reset, for the frame average (plan, Four-lane derivative)

[files]
synth = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4/1_2_yosys.v"
odb = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4_eco/6_final.odb"
gds = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4_eco/6_final.gds"

[power]
workload = "test=sustained_vote"
from_ns = 62900
to_ns = 69600
