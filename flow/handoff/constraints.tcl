source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# The project's port delays follow the routed tree's mean clock arrival, which the SDC measures
# when it is read, so the tree is declared built first.
set ::clock_tree_built 1
foreach file $::env(HANDOFF_MODE_SDC) {
  source $file
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_RAW_SDC)
