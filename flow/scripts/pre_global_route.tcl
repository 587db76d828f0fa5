# SETUP REPAIR ONLY
# Global routing repairs setup alone. Its hold repair re-routes after each small batch of buffers and
# took most of the 75 minutes of that stage in run signoff_4, and the routed and extracted block read
# its hold 0.06 ns better than it did. Hold is repaired at the tree stage with the full margin, and
# what routing takes of it is repaired by the routed ECO against sign-off's extraction.
rename ::repair_timing_helper ::repair_timing_setup_and_hold
proc ::repair_timing_helper {args} {
  ::repair_timing_setup_and_hold -setup {*}$args
}
