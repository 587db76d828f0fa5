source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IPM_FLOORPLAN)
set failures 0

proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# Names in an SDC that match nothing are warnings in OpenSTA; count them.
set ::unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::unmatched
  }
  ::sta::sta_warn_counted $id $message
}

# DESIGN
load_design 3_place.odb 2_floorplan.sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# CONSTRAINTS
# Each mode's SDC is read afresh into the placed design, which is timed with ideal clocks.
# The functional mode holds the scan enable off, as sign-off does.
set constraints [file dirname $::env(IPM_SDC)]
foreach mode [list [list $::env(IPM_SDC) $constraints/test_off.sdc] [list $constraints/shift.sdc]] {
  set sdc [lindex $mode 0]
  foreach file $mode {
    set ::unmatched 0
    read_sdc $file
    if {$::unmatched > 0} {
      fail "[file tail $file]: $::unmatched names match nothing"
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]

  # Scan inputs of the scan flops stay open until the chains are stitched.
  set unconstrained {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {![string match "  *" $line] || $pin eq ""} {
      continue
    }
    if {[regexp {/SC[DE]$} $pin]} {
      set pin_object [sta::find_pin $pin]
      if {$pin_object ne "NULL" && [$pin_object net] eq "NULL"} {
        continue
      }
    }
    lappend unconstrained $pin
  }
  if {[llength $unconstrained] > 0} {
    puts [join [lrange $unconstrained 0 19] "\n"]
    fail "[file tail $sdc]: [llength $unconstrained] unconstrained endpoints"
  }

  if {[file tail $sdc] eq [file tail $::env(IPM_SDC)]} {
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
      puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns" [file tail $sdc] $corner $worst $total]
    }
  }
}

# MACROS
# Every macro is fixed where the floorplan put it: on the manufacturing grid, inside
# the notched core, clear of every other macro.
set core_x0 [lindex $floorplan_core 0]
set core_y0 [lindex $floorplan_core 1]
set core_x1 [lindex $floorplan_core 2]
set core_notch_y [lindex $floorplan_core 5]
set core_notch_x [lindex $floorplan_core 6]
set core_y1 [lindex $floorplan_core 9]
set core_boxes [list [list $core_x0 $core_y0 $core_x1 $core_notch_y] [list $core_x0 $core_y0 $core_notch_x $core_y1]]
set units [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set inside 0
  foreach core $core_boxes {
    lassign [lmap value $core {expr {round($value * $units)}}] cx0 cy0 cx1 cy1
    if {[$box xMin] >= $cx0 && [$box yMin] >= $cy0 && [$box xMax] <= $cx1 && [$box yMax] <= $cy1} {
      set inside 1
    }
  }
  if {!$inside} {
    fail "macro $name leaves the notched core"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != [llength $floorplan_slots]} {
  fail "[llength $macros] macros for [llength $floorplan_slots] slots"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not yet on their rows, so only the grid itself is traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net: $message"
  }
}

# DEF FOR THE FLOORPLAN CHECK
file mkdir [file dirname $::env(IPM_CHECK_DEF)]
write_def $::env(IPM_CHECK_DEF)

if {$failures > 0} {
  utl::error FLW 905 "$failures placement checks failed"
}
puts "CHECK PASS: constraints, macros and supplies"
