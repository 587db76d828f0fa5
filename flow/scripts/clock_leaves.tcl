# CLOCK LEAVES
# Every register hangs off a leaf buffer that drives one group of nearby registers. The leaf buffers
# of gated groups are shared out by neighbourhood among clones of the gate, each placed among its
# leaves, so that no gate sits high in the tree and each enable sees nearly its registers' clock. The tree builder then balances
# only leaf buffers and gates, each driving one light net. An SRAM behind a gate gets a clone of
# its own beside the clock pin, which the tree stage can move up the tree as one sink. No new net
# takes the name of an instance, which the netlist written for sign-off cannot hold.
set leaf_master [[ord::get_db] findMaster $::env(IPM_CLOCK_LEAF)]
set balance_master [[ord::get_db] findMaster $::env(IPM_CLOCK_BALANCE)]
set group_limit $::env(IPM_CLOCK_GROUP)
set group_span [expr {int($::env(IPM_CLOCK_GROUP_SPAN) * [$block getDbUnitsPerMicron])}]
set neighbourhood_span [expr {int($::env(IPM_CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }

  # Cut across the longer side, with whole groups on the first part
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {max(2, ([llength $sorted] + $limit - 1) / $limit)}]
  set cut [expr {$limit * (($groups + 1) / 2)}]
  if {$cut >= [llength $sorted]} {
    set cut [expr {[llength $sorted] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $cut end] $limit $span]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc sink_of {iterm} {
  set location [$iterm getAvgXY]
  return [list $iterm [lindex $location 1] [lindex $location 2]]
}

proc move_sinks {group net} {
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc hang_group {block master group driver_net name} {
  set buffer [odb::dbInst_create $block $master $name]
  set leaf_net [new_clock_net $block "${name}_net"]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $leaf_net
  move_sinks $group $leaf_net
  place_at $buffer [group_centre $group]
  return $buffer
}

proc clone_gate {block gate name} {
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$clone findITerm GCLK] connect [new_clock_net $block "${name}_clk"]
  return $clone
}

# An enable that reaches many gate clones gets a tree of strong buffers of its own, at most 8 loads
# a stage and each buffer at the centre of its loads, so that the placement repair does not string
# weak fanout buffers along it.
proc drive_pins {block pins net name} {
  if {[llength $pins] <= 8} {
    move_sinks $pins $net
    return
  }
  set limit [expr {([llength $pins] + 7) / 8}]
  set index 0
  foreach group [split_sinks $pins $limit 1e15] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_$index"]
    set branch_net [odb::dbNet_create $block "${name}_${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    place_at $buffer [group_centre $group]
    drive_pins $block $group $branch_net "${name}_$index"
    incr index
  }
}

# GATED REGISTERS
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set leaves 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  set macros {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [sink_of $iterm]
    } else {
      lappend registers [sink_of $iterm]
    }
  }

  set groups {}
  if {[llength $registers] > 0} {
    set groups [split_sinks $registers $group_limit $group_span]
  }
  set leaf_pins {}
  set index 0
  foreach group $groups {
    set buffer [hang_group $block $leaf_master $group $gated_net "[$gate getName]_leaf$index"]
    lappend leaf_pins [sink_of [$buffer findITerm A]]
    incr leaves
    incr index
  }

  # One gate drives the leaf buffers of a neighbourhood
  set neighbourhoods {}
  if {[llength $leaf_pins] > 0} {
    set neighbourhoods [split_sinks $leaf_pins $::env(IPM_CLOCK_GATE_LEAVES) $neighbourhood_span]
  }
  set enable_pins {}
  set index 0
  foreach neighbourhood $neighbourhoods {
    if {$index == 0} {
      set group_gate $gate
    } else {
      set group_gate [clone_gate $block $gate "[$gate getName]_group$index"]
      incr clones
    }
    place_at $group_gate [group_centre $neighbourhood]
    lappend enable_pins [sink_of [$group_gate findITerm GATE]]
    move_sinks $neighbourhood [[$group_gate findITerm GCLK] getNet]
    incr index
  }
  foreach macro $macros {
    set macro_gate [clone_gate $block $gate "[$gate getName]_sram$index"]
    move_sinks [list $macro] [[$macro_gate findITerm GCLK] getNet]
    place_at $macro_gate [group_centre [list $macro]]
    lappend enable_pins [sink_of [$macro_gate findITerm GATE]]
    incr clones
    incr index
  }
  if {[llength $enable_pins] > 8} {
    set enable_net [[$gate findITerm GATE] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$gate getName]_enable"]
    set root_net [odb::dbNet_create $block "[$gate getName]_enable_net"]
    [$root findITerm A] connect $enable_net
    [$root findITerm X] connect $root_net
    set driver [$enable_net getFirstOutput]
    place_at $root [expr {$driver eq "NULL" ? [group_centre $enable_pins] : [[$driver getInst] getLocation]}]
    drive_pins $block $enable_pins $root_net "[$gate getName]_enable"
  }
  if {[llength $registers] == 0} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
  }
}
puts "clock gates: [llength $gates], clones added: $clones, gated leaf buffers: $leaves"

# FREE REGISTERS AND PIN BUFFERS
# Each clock pin drives a strong buffer locked on the row site nearest to it, and the tree starts
# at that buffer's output (clk_tree, hclk_tree), so that the trunk to the tree's root is driven by
# a kit cell rather than by the port's driver.
foreach clock_port {clk hclk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend registers [sink_of $iterm]
    }
  }
  set groups {}
  if {[llength $registers] > 0} {
    set groups [split_sinks $registers $group_limit $group_span]
  }
  set leaf_pins {}
  set index 0
  foreach group $groups {
    set buffer [hang_group $block $leaf_master $group $port_net "${clock_port}_leaf$index"]
    lappend leaf_pins [sink_of [$buffer findITerm A]]
    incr index
  }
  puts "$clock_port: [llength $registers] free registers behind $index leaf buffers"

  # Where the clock also has gated leaves, the free ones get a stage of the gate's drive strength,
  # grouped as the clones group theirs, so that every register sits the same number of stages
  # below the trunk. Without it the free registers of run place_5 were clocked 0.17 ns before the
  # gated ones and set the 5th percentile of the spread.
  set gated 0
  foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated && [llength $leaf_pins] > 0} {
    set index 0
    foreach neighbourhood [split_sinks $leaf_pins $::env(IPM_CLOCK_GATE_LEAVES) $neighbourhood_span] {
      hang_group $block $balance_master $neighbourhood $port_net "${clock_port}_balance$index"
      incr index
    }
    puts "$clock_port: free leaf buffers behind $index balancing buffers"
  }

  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set nearest ""
  set nearest_distance 1e12
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {max([$row_box xMin], min([$row_box xMax] - 20 * $site_width, [$pin_box xMin]))}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set distance [expr {abs($x - [$pin_box xMin]) + abs([$row_box yMin] - [$pin_box yMin])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $x [$row_box yMin] [$row getOrient]]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${clock_port}_pin_buffer"]
  set tree_net [new_clock_net $block "${clock_port}_tree"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  # The orientation first, since a flip moves the cell about its origin
  $buffer setOrient [lindex $nearest 2]
  $buffer setLocation [lindex $nearest 0] [lindex $nearest 1]
  $buffer setPlacementStatus LOCKED
}

# RESET TREES
# Each synchronized reset reaches thousands of asynchronous reset pins. It gets a tree of its own,
# so that placement repair does not string weak fanout buffers along it. The tree is built from the
# pins up, 8 loads a buffer, with sg13g2_buf_2 leaves and sg13g2_buf_8 above. Split from the root
# down as the enables are, the trees of run signoff_5 had 1,099 buffers with 2 to 5 loads each, and
# recovery had 1.9 ns to spare.
proc hang_tree {block pins net name span} {
  set level 0
  set sinks $pins
  while {[llength $sinks] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]]
    set inputs {}
    set index 0
    foreach group [split_sinks $sinks 8 [expr {$level == 0 ? $span : 1e15}]] {
      set buffer [odb::dbInst_create $block $master "${name}_${level}_$index"]
      set branch_net [odb::dbNet_create $block "${name}_${level}_${index}_net"]
      [$buffer findITerm X] connect $branch_net
      move_sinks $group $branch_net
      place_at $buffer [group_centre $group]
      lappend inputs [sink_of [$buffer findITerm A]]
      incr index
    }
    set sinks $inputs
    incr level
  }
  move_sinks $sinks $net
}

set reset_trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set reset_pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins [sink_of $iterm]
    }
  }
  if {[llength $reset_pins] <= 8} {
    continue
  }
  set driver [$net getFirstOutput]
  set name "reset_tree$reset_trees"
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set root_net [odb::dbNet_create $block "${name}_net"]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  place_at $root [expr {$driver eq "NULL" ? [group_centre $reset_pins] : [[$driver getInst] getLocation]}]
  hang_tree $block $reset_pins $root_net $name $group_span
  puts "[$net getName]: [llength $reset_pins] reset pins behind $name"
  incr reset_trees
}
global_connect
