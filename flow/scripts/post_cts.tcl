# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now
# that the tree exists, before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(IPM_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
