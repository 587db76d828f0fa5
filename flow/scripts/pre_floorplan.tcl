# REVISION TIES
# The revision's tie cells are the RTL's own, one high and one low for each bit. Marked dont_touch
# here, ahead of the floorplan's dead-logic sweep and tie repair, which would remove the unused one
# of each pair and replace the other under a new name.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "pre_floorplan: $revision_ties revision tie cells after synthesis, expected 16"
}
