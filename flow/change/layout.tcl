# INSTANCES AND NETS
# Writes what the change's mapping needs from a database: each instance's master, centre, status and
# dont_touch, and each net's signal type and load count.
read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
set out [open $::env(CHANGE_LAYOUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]] "\t"]
}
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts $out [join [list net [$net getName] [$net getSigType] $loads [llength [$net getBTerms]]] "\t"]
}
close $out
