include = ["signoff/hakea_ipm.limits.toml", "signoff/hakea_ipm.common.toml"]
design = "design.json"

[vars]
stage = "6_final"
# The routed ECO's flow variant stands for the block; "base" is the routed block before it.
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/hakea_ipm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hakea_ipm/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/hakea_ipm/$variant/6_final.gds"

[power]
workload = "test=sustained_warp"
from_ns = "warp_start_ns"
to_ns = "warp_end_ns"
