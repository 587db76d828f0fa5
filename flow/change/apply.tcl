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

# ROUTING
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "change: the design has unrouted nets"
}

# ANTENNAS
# A diode would be a new cell. In run change_1, jumper repair after detailed routing mended none of the
# three nets, and sign-off then found minimum-area violations all over the block (15,555 on Metal2),
# which a change routed without it had not shown. Antennas are therefore only reported here.

# HOLD
# Timed on the flow's own extraction of the routed change. A new or changed register's data input that
# misses hold by the margin gets the nearest free spare delay cell in front of it, and the two nets
# are routed again. Setup is not repaired here.
set hold_margin 0.05
proc free_delay_cells {block} {
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1" &&
        [[$inst findITerm X] getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  return $free
}
for {set hold_round 0} {$hold_round < 2} {incr hold_round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_change.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_change.spef
  }
  set late {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] ||
          [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_min]
      if {$slack < $hold_margin} {
        lappend late [list $iterm $slack]
      }
    }
  }
  puts "change: [llength $late] register inputs on touched nets within $hold_margin ns of hold"
  if {[llength $late] == 0} {
    break
  }
  global_route -start_incremental
  set free [free_delay_cells $block]
  foreach entry $late {
    lassign $entry iterm slack
    if {[llength $free] == 0} {
      error "change: no free spare delay cell left for hold"
    }
    lassign [$iterm getAvgXY] found x y
    set best [lindex $free 0]
    foreach inst $free {
      lassign [$inst getLocation] ix iy
      lassign [$best getLocation] bx by
      if {abs($ix - $x) + abs($iy - $y) < abs($bx - $x) + abs($by - $y)} {
        set best $inst
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block "[$best getName]_net"]
    change_pin $block [$best getName] A $net
    change_pin $block [$best getName] X $delayed
    change_pin $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delayed
    puts [format "change: %s/%s at %.3f ns of hold behind %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slack [$best getName]]
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set rerouted [open $::env(RESULTS_DIR)/6_0_rerouted.txt w]
puts $rerouted [join $touched "\n"]
close $rerouted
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
# On the flow's own extraction of the last routing; sign-off extracts the block again.
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
