source $::env(IPM_FLOORPLAN)
set block [ord::get_db_block]

# INSTANCES BY MASTER
# Bank b of each memory is the b-th instance of its macro in name order.
foreach slot $floorplan_slots {
  lassign $slot role bank master
  set instances($master) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists instances($master)]} {
    lappend instances($master) [$inst getName]
  }
}
foreach master [array names instances] {
  set instances($master) [lsort -dictionary $instances($master)]
  set wanted [llength [lsearch -all -index 2 $floorplan_slots $master]]
  if {[llength $instances($master)] != $wanted} {
    utl::error FLW 901 "$master: [llength $instances($master)] instances for $wanted slots"
  }
}

# PLACEMENT
foreach slot $floorplan_slots {
  lassign $slot role bank master x y orientation
  set name [lindex $instances($master) $bank]
  puts "$role bank $bank: $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
