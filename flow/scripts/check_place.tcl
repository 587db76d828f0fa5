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
load_design $::env(IPM_CHECK_STAGE).odb 2_floorplan.sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# CONSTRAINTS
# Each mode's SDC is read afresh into the placed design, which is timed with ideal clocks.
# The functional mode holds the scan enable off, as sign-off does.
set constraints [file dirname $::env(IPM_FUNC_SDC)]
foreach mode [list [list $::env(IPM_FUNC_SDC) $constraints/test_off.sdc] [list $constraints/shift.sdc]] {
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

  set unconstrained {}
  foreach line [split $report "\n"] {
    if {[string match "  *" $line] && [string trim $line] ne ""} {
      lappend unconstrained [string trim $line]
    }
  }
  if {[llength $unconstrained] > 0} {
    puts [join [lrange $unconstrained 0 19] "\n"]
    fail "[file tail $sdc]: [llength $unconstrained] unconstrained endpoints"
  }

  if {[file tail $sdc] eq [file tail $::env(IPM_FUNC_SDC)]} {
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

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through scan inputs and repair buffers alone, on one
# clock, with no synchronizer's first stage at its end, and together the chains hold every scan
# flop once.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

read_sdc $::env(IPM_SDC)
set flop_clock [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set flop_clock [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set chain_clocks {}
set chained 0
set instance_count [llength [$block getInsts]]
for {set index 0} {$index < 10} {incr index} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set clocks {}
  set length 0
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $instance_count} {
    set last [lindex $loads 0 1]
    incr length
    if {[dict exists $flop_clock [$last getName]]} {
      dict set clocks [dict get $flop_clock [$last getName]] 1
    } else {
      dict set clocks none 1
    }
    set loads [scan_loads [[$last findITerm Q] getNet]]
  }
  incr chained $length
  if {$loads ne [list [list port "scan_out\[$index\]"]]} {
    fail "scan chain $index stops after $length flops at {$loads}, not at scan_out\[$index\]"
    continue
  }
  if {[string match *meta* [$last getName]]} {
    fail "scan chain $index ends on the synchronizer stage [$last getName]"
  }
  if {[dict size $clocks] != 1} {
    fail "scan chain $index has clocks [dict keys $clocks]"
  }
  lappend chain_clocks [dict keys $clocks]
  puts "scan chain $index: $length flops on [dict keys $clocks]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained flops of $scan_flops"
}
if {[lsort $chain_clocks] ne [lsort [concat [lrepeat 9 clk] hclk]]} {
  fail "chain clocks are $chain_clocks, not nine on clk and one on hclk"
}

# REVISION
source [file dirname [info script]]/revision.tcl
if {[catch {revision_value $block} revision]} {
  fail $revision
} elseif {$revision != 1} {
  fail [format "the revision ties give 0x%02x, not 0x01" $revision]
}

# DEF FOR THE FLOORPLAN CHECK
file mkdir [file dirname $::env(IPM_CHECK_DEF)]
write_def $::env(IPM_CHECK_DEF)

if {$failures > 0} {
  utl::error FLW 905 "$failures placement checks failed"
}
puts "CHECK PASS: constraints, macros, supplies and scan chains"
