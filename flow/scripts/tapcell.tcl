source $::env(IPM_FLOORPLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO KEEP-OUTS
# IHP has no tap or end cells: the rows are only cut around each macro and its halo.
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# NOTCH KEEP-OUT
# The notch belongs to the neighbouring block, so no wire of ours may enter it.
lassign $floorplan_notch notch_x notch_y
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}] [$die xMax] [$die yMax]
}
