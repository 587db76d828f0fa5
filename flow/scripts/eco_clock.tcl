# CLOCK TREE MENDS
# Sourced by eco.tcl in round 0 where IPM_ECO_CLOCK_TCL names this file, after the fillers are removed and
# incremental global routing has begun. Arrivals are the slow corner's, on sign-off's extraction of
# the routed block. Moved and added cells are named in ::eco_moved, so that the round's detailed
# placement legalizes them, and no timing repair follows in this round, since the new clock nets
# have no wires until the next round's extraction.
set micron [$block getDbUnitsPerMicron]
set ::eco_moved {}

# DUMMY LOADS
# The tree builder hangs dummy loads (clkload*) on branches that its estimates find fast. On the
# routed derivative of run lanes4_4 they drew 3.0 mW of its 28.7 mW idle window, and taking them
# off left the 5th and 95th percentiles of the clk registers' arrivals the same to the picosecond.
set loads 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr loads
  }
}
puts "eco: $loads dummy loads of the clock tree removed"

proc is_tree_buffer {inst} {
  return [string match clkbuf_* [$inst getName]]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found item_x item_y
    incr x $item_x
    incr y $item_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# REGISTER ARRIVALS
# Each clk register is traced up to its sink of the tree builder's, the first cell whose clock comes
# from a tree buffer, and the sink's depth counts the tree buffers above it.
proc tree_depth {inst} {
  set depth 0
  while {$inst ne "NULL" && [is_tree_buffer $inst]} {
    incr depth
    set driver [net_driver [clock_input $inst]]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return $depth
}

set sink_arrivals [dict create]
set sink_pins [dict create]
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend register_arrivals $arrival
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    if {[is_tree_buffer [$driver getInst]]} {
      set sink [[$iterm getInst] getName]
      dict lappend sink_arrivals $sink $arrival
      dict set sink_pins $sink $iterm
      break
    }
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      break
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "eco: clk register arrival mean %.3f ns over %d registers, %d tree sinks" \
  $register_mean [llength $register_arrivals] [dict size $sink_arrivals]]

# BUFFERS ACROSS A MACRO
# An SRAM blocks Metal1 to Metal4, and the grid's Metal5 straps cross it every 10 um, so a clock wire
# between its two long sides runs round one end. In run lanes4_4 the builder had legalized clkbuf_4_1_0 south
# of a tile cache bank with its eight loads north of it, and the detour slowed the 687 registers below
# by 0.225 ns on average. A tree buffer that a macro separates from every one of its loads moves to
# their centre. Levels are taken from the root down: a buffer that moves after its driver has moved
# leaves the detour on its own input wire, which carries one load, rather than on a net of eight.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc separated {x y iterm macros} {
  lassign [$iterm getAvgXY] found load_x load_y
  foreach box $macros {
    set in_x [expr {$x > [$box xMin] && $x < [$box xMax] && $load_x > [$box xMin] && $load_x < [$box xMax]}]
    set in_y [expr {$y > [$box yMin] && $y < [$box yMax] && $load_y > [$box yMin] && $load_y < [$box yMax]}]
    set across_y [expr {min($y, $load_y) < [$box yMin] && max($y, $load_y) > [$box yMax]}]
    set across_x [expr {min($x, $load_x) < [$box xMin] && max($x, $load_x) > [$box xMax]}]
    if {($in_x && $across_y) || ($in_y && $across_x)} {
      return 1
    }
  }
  return 0
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst]} {
    lappend tree_buffers [list [tree_depth $inst] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set loads [tree_loads $inst]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[$inst findITerm X] getAvgXY] found x y
  set across 0
  foreach load $loads {
    incr across [separated $x $y $load $macros]
  }
  if {$across < [llength $loads]} {
    continue
  }
  set target [centre_of $loads]
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  lappend ::eco_moved [$inst getName]
  puts [format "eco: %s moved from (%.0f, %.0f) to the centre of its %d loads across a macro (%.0f, %.0f)" \
    [$inst getName] [expr {$x / $micron}] [expr {$y / $micron}] [llength $loads] \
    [expr {[lindex $target 0] / $micron}] [expr {[lindex $target 1] / $micron}]]
  incr moved
}
puts "eco: $moved tree buffers moved to their loads' side of a macro"

# SINKS ONE LEVEL SHORT
# The builder hangs some sinks on a last-level buffer of its H-tree, one tree buffer above the rest,
# and 300 of the earliest 5% of clk registers in run lanes4_4 lay below such sinks. Each sink that is
# one level short and whose registers arrive more than 0.1 ns before the mean gets a buffer ahead of
# it, one for the early sinks of each tree net, at their centre.
set depths [dict create]
dict for {sink iterm} $sink_pins {
  dict incr depths [tree_depth [[net_driver $iterm] getInst]]
}
set common_depth [lindex [lsort -stride 2 -integer -decreasing -index 1 $depths] 0]
set early_sinks [dict create]
dict for {sink arrivals} $sink_arrivals {
  set iterm [dict get $sink_pins $sink]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {[tree_depth [[net_driver $iterm] getInst]] == $common_depth - 1 && $mean < $register_mean - 0.1} {
    dict lappend early_sinks [[$iterm getNet] getName] $iterm
  }
}
set stage_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
dict for {net_name iterms} $early_sinks {
  set name "eco_clock_stage$index"
  set buffer [odb::dbInst_create $block $stage_master $name]
  set stage_net [odb::dbNet_create $block "${name}_net"]
  $stage_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm X] connect $stage_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $stage_net
  }
  $buffer setLocation {*}[centre_of $iterms]
  $buffer setPlacementStatus PLACED
  lappend ::eco_moved $name
  incr index
}
puts "eco: $index stage buffers ahead of [tcl::mathop::+ 0 {*}[lmap {net iterms} $early_sinks {llength $iterms}]] early sinks one level short (tree depth $common_depth)"
global_connect
