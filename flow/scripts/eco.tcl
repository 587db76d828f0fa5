# DESIGN AND PARASITICS
# One round of repair on the routed block, against the sign-off command's own extraction of it
# (IPM_ECO_PARASITICS, one CORNER_*.spef a corner), which reads the wires heavier at slow than the
# flow's final report does. Round k reads 6_0_round<k> and writes 6_0_round<k+1>, or, when the block
# is within its targets or k is the last round, writes 6_0_round<k>.final and changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(IPM_ECO_ROUND)
load_design 6_0_round$round.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef [glob $::env(IPM_ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no single SPEF for corner $corner in $::env(IPM_ECO_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -format end
}

# Each net's pins, with their cells' masters, places and orientations.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

report_state "before"

# LOAD AND SLEW
# The flow's repair_design would size new nets without wires here, since only the extracted nets
# carry parasitics. Instead, each signal net over a capacitance or slew limit gets a strong buffer
# beside its driver: the buffer drives the net with its extracted wire and loads, and the driver
# drives only the buffer.
proc limit_violating_nets {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin [lindex $line 0] from the limit report"
    }
    # A pin whose net has no database net (seen once on a routed block) is named and left out
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || $net eq ""} {
      puts "eco: [lindex $line 0] is over a limit but has no database net, left out"
      continue
    }
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc buffer_driver {block net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set name "eco_drive_[$net getId]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set driver_net [odb::dbNet_create $block "${name}_in"]
  $driver disconnect
  $driver connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# TARGETS
# A round ends the loop when sign-off's parasitics give every endpoint at least the target slack and
# no net is over a limit. Repair works to a wider margin: in the whole run of 15c9821 the one-round
# ECO read +0.041 ns on its own figures where sign-off then found -0.003 ns, so the margin covers
# that 0.044 ns.
set setup_target 0.02
set hold_target 0.02
set setup_margin 0.05
set hold_margin 0.05
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_nets [llength [limit_violating_nets $block]]
set met [expr {$setup_slack >= $setup_target && $hold_slack >= $hold_target && $limit_nets == 0}]
set verdict [format "eco round %d: setup %.3f ns, hold %.3f ns, %d nets over a limit, targets %.2f and %.2f ns: %s" \
  $round $setup_slack $hold_slack $limit_nets $setup_target $hold_target [expr {$met ? "met" : "not met"}]]
puts $verdict
# Where IPM_ECO_CLOCK_TCL names a script, round 0 runs it to mend the clock tree, even on a block
# within its targets.
set mend_clock [expr {$round == 0 && [info exists ::env(IPM_ECO_CLOCK_TCL)]}]
if {($met && !$mend_clock) || $round >= $::env(IPM_ECO_ROUNDS)} {
  set final [open $::env(RESULTS_DIR)/6_0_round$round.final w]
  puts $final $verdict
  close $final
  exit 0
}
set shapes_before [net_shapes $block]
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
set ::eco_moved {}
if {$mend_clock} {
  source $::env(IPM_ECO_CLOCK_TCL)
} else {
  set buffered 0
  foreach net [limit_violating_nets $block] {
    incr buffered [buffer_driver $block $net]
  }
  puts "eco: $buffered nets over a load or slew limit buffered at their drivers"
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}
# New nets have no wires yet (EST-0027); the next round's extraction judges them
report_state "after repair, new nets without wires"

# PLACEMENT
# Cells that are not new, not moved and kept their master stay where they are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && $name ni $::eco_moved} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Only the nets whose pins changed or moved lose their wires and are routed again.
set shapes_after [net_shapes $block]
set rerouted 0
dict for {name pins} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
# A pin beside the new cells can be left without an access point, on a net that the repair did not touch,
# and the detailed router then stops (DRT-1231). The nets of the pins that its messages in this round's
# log name lose their wires too, and the router runs again, up to three times.
proc route_eco {block route_args log} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set in [open $log r]
    set text [read $in]
    close $in
    set released {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin of DRT-1231"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
      }
    }
    if {[llength $released] == 0} {
      error "eco: DRT-1231 names no net with a wire left to release"
    }
    puts "eco: detailed routing stopped on a pin without an access point; released [join $released { }]"
  }
}
set route_log $::env(LOG_DIR)/6_0_eco_round$round.log
route_eco $block $route_args $route_log
# Antenna repair as the flow's routing stage does it: a round of diodes, then routing again.
set antenna_rounds 0
set antenna_round_limit 5
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]} {
  set antenna_round_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
}
while {[check_antennas] && $antenna_rounds < $antenna_round_limit} {
  repair_antennas
  route_eco $block $route_args $route_log
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_0_round[expr {$round + 1}].odb
