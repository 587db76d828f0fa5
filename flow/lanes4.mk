# THE FOUR-LANE DERIVATIVE
# Settings of the flow variant lanes4 (plan, Four-lane derivative), read by the Makefile and by
# flow/config.mk when LANES=4. Everything else is the two-lane block's flow.

# The lane count is chosen by the design description's define, as in design_lanes4.json.
export VERILOG_DEFINES = -D IPM_THETA_LANES=4

# The outline's bounding rectangle in um, with the northeast 35% by 40% notched out (flow/floorplan.py)
IPM_DIE = 2840 1670

# The floorplan check holds placement to 53% of the notched core within half a point
CHECK_FLOORPLAN_ARGS = --tolerance 0.005 --limits signoff/hakea_ipm_lanes4.limits.toml

# The routed ECO repairs in up to five rounds. In run lanes4_1 the worst slack rose from -0.130 to
# -0.009 ns over three rounds, each gaining on the last, and the fourth could only judge.
ECO_ROUNDS = 5

# The routed ECO's first round mends the clock tree (flow/scripts/eco_clock.tcl). Its dummy loads drew
# 3.0 mW of the idle window in run lanes4_4, against the plan's budget of 28 mW, and a detour round a
# tile cache bank and the sinks one level short spread the clk registers over 0.334 ns.
export IPM_ECO_CLOCK_TCL = $(PROJECT_ROOT)/flow/scripts/eco_clock.tcl
