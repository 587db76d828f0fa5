# MARGINS
# Set from the gaps between this stage's estimate and sign-off's extraction of the routed block
# before its ECO (flow/margin_gaps.py, plan section Repair margins):
# - slew: the extraction reads up to 36% more than the estimate on 99% of drivers above 0.3 ns, so
#   repair aims 30% under the limit. The 91 nets over 1.0 ns at extraction were estimated at 0.68 to
#   1.0 ns here, and placement repair, which works before any wire is known, keeps no slew margin.
# - setup: apart from the paths behind those nets, near-critical endpoints extract up to 0.37 ns
#   worse than estimated here.
# - hold: the estimate here is within 0.08 ns of the extraction on 99% of endpoints within 0.1 ns
#   of failing, against 0.24 ns for the tree stage's, so hold is repaired here to that margin.
#   At the tree stage's 0.1 ns, 12,000 endpoints would need repair to cover 0.24 ns.
set ::env(SLEW_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.35
set ::env(HOLD_SLACK_MARGIN) 0.08
