# SETUP REPAIR ONLY
# Global routing repairs setup alone. Its hold repair re-routes after each small batch of buffers and
# took most of the 75 minutes of that stage in run signoff_4, and the routed and extracted block read
# its hold 0.06 ns better than it did. Hold is repaired at the tree stage with the full margin, and
# what routing takes of it is repaired by the routed ECO against sign-off's extraction.
#
# Its setup margin is 0.05 ns. With the fitted wires the estimate after global routing reads the
# released block's worst setup within 0.036 ns of sign-off's extraction, but its total -3.0 ns against
# -11.0 ns, so most near-critical paths extract worse than they are estimated.
set ::env(SETUP_SLACK_MARGIN) 0.05
rename ::repair_timing_helper ::repair_timing_setup_and_hold
proc ::repair_timing_helper {args} {
  ::repair_timing_setup_and_hold -setup {*}$args
}
