# BASE
# The change's edits (from flow/change/patch.py) on the base's final database. Only wires change:
# the spares are reconnected, the revision bits move, and the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places $block]

# EDITS
global_route -start_incremental
source $::env(CHANGE_EDITS)
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change: touched net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "change: [llength $touched] nets to route again"
set rerouted [open $::env(RESULTS_DIR)/6_0_rerouted.txt w]
puts $rerouted [join $touched "\n"]
close $rerouted

# ROUTING
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "change: the design has unrouted nets"
}

# ANTENNAS
# A diode would be a new cell, so rerouted nets that break the antenna rule get jumpers only.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_change_antennas.log

# CELLS
# No cell may be added, removed, moved, turned or resized.
if {[cell_places $block] ne $before} {
  error "change: the cells differ from the base's"
}
check_placement -verbose

# REVISION
source [file dirname [info script]]/../scripts/revision.tcl
set revision [revision_value $block]
if {$revision != $::env(CHANGE_REVISION)} {
  error [format "change: the revision ties give 0x%02x, not 0x%02x" $revision $::env(CHANGE_REVISION)]
}
puts [format "change: revision 0x%02x" $revision]

# TIMING
# Estimated from the flow's fitted wires; sign-off extracts the routed nets.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
