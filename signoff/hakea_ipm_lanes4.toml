include = ["signoff/hakea_ipm_lanes4.limits.toml", "signoff/hakea_ipm.common.toml"]
# The four-lane derivative (plan, Four-lane derivative): the same RTL with IPM_THETA_LANES = 4
design = "design_lanes4.json"

[vars]
stage = "6_final"
variant = "lanes4_eco"

[files]
synth = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/lanes4/1_2_yosys.v"
odb = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/$variant/$stage.odb"
gds = "build/lanes4/flow/results/ihp-sg13g2/hakea_ipm/$variant/6_final.gds"

[power]
workload = "test=sustained_warp"
from_ns = "warp_start_ns"
to_ns = "warp_end_ns"

# Bounding rectangle of the derivative's notched outline, fixed before its first placement (plan,
# Four-lane derivative): 2840 x 1670 um, with the northeast 994 x 668 um notched out.
[[goal]]
figure = "die_area_um2"
min = 4742800
max = 4742800
