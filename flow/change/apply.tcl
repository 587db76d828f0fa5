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
source [file dirname [info script]]/wires.tcl
set wires_before [wires_table $block]

# ROUTING
# Only the touched nets are routed again, with every other wire held (flow/change/route.tcl).
source [file dirname [info script]]/route.tcl

# Connections before the change, to tell the pins that it joins to a net.
proc connections {block} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set joined "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $joined
}
set base_connections [connections $block]
source $::env(CHANGE_EDITS)

# REPEATERS
# The plan sizes the clusters for connections of at most one pitch (about 0.45 ns at the slow corner on
# a spare gate), but a patch of tens of gates fills the nearest clusters and spreads over the next ones,
# and run change_1 made connections of up to 750 um, with 1.9 ns edges and antenna ratios up to 484.
# Each connection that the change makes (a spare's pin, or a pin newly joined to a net) and that is
# longer than one pitch gets the free spare buffer that best halves it, if that buffer leaves no part
# longer than three quarters of the whole (a spare delay cell where no buffer is left near enough); the
# longest connection goes first, and the parts are judged again. Clock pins keep their leaf.
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc long_connections {block base limit} {
  set found {}
  foreach name $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set spare_driver [string match spare_* [[$driver getInst] getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set joined [expr {![dict exists $base $key] || [dict get $base $key] ne $name}]
      if {!$spare_driver && !$joined && ![string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      set length [manhattan [pin_point $driver] [pin_point $iterm]]
      if {$length > $limit} {
        lappend found [list $length $driver $iterm]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $found]
}
proc free_spares {block master output} {
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master &&
        [[$inst findITerm $output] getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  return $free
}
# A new net for a spare's output. A spare that a repair gave back and that is used again finds its
# earlier net still there, so the name takes a number.
proc spare_net {block inst} {
  set name "[$inst getName]_net"
  for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
    set name "[$inst getName]_net$index"
  }
  return [odb::dbNet_create $block $name]
}

# Puts the free spare buffer that best halves the connection from driver to iterm on it, or a delay
# cell where no buffer is left near enough; returns the spare, or "" where neither leaves every part
# within three quarters of the whole.
proc repeat_connection {block driver iterm} {
  set from [pin_point $driver]
  set to [pin_point $iterm]
  set length [manhattan $from $to]
  foreach master {sg13g2_buf_2 sg13g2_dlygate4sd3_1} {
    set best ""
    set best_part $length
    foreach inst [free_spares $block $master X] {
      set at [pin_point [$inst findITerm A]]
      set part [expr {max([manhattan $from $at], [manhattan $at $to])}]
      if {$part < $best_part} {
        set best $inst
        set best_part $part
      }
    }
    if {$best ne "" && $best_part <= 0.75 * $length} {
      break
    }
  }
  set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq "" || $best_part > 0.75 * $length} {
    puts [format "change: %s stays %.0f um from its driver, with no spare buffer or delay cell to halve it" \
      $load [expr {$length / 1000.0}]]
    return ""
  }
  set net [$driver getNet]
  set repeated [spare_net $block $best]
  change_pin $block [$best getName] A $net
  change_pin $block [$best getName] X $repeated
  change_pin $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] $repeated
  puts [format "change: %s was %.0f um from %s/%s; %s leaves at most %.0f um" $load \
    [expr {$length / 1000.0}] [[$driver getInst] getName] [[$driver getMTerm] getName] [$best getName] \
    [expr {$best_part / 1000.0}]]
  return $best
}
set limit [expr {$::env(IPM_SPARE_PITCH) * 1000}]
set repeaters 0
set refused {}
while {1} {
  set candidates {}
  foreach entry [long_connections $block $base_connections $limit] {
    if {[lindex $entry 2] ni $refused} {
      lappend candidates $entry
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  lassign [lindex $candidates 0] length driver iterm
  if {[repeat_connection $block $driver $iterm] eq ""} {
    lappend refused $iterm
  } else {
    incr repeaters
  }
}
set touched [lsort -unique $touched]
puts "change: $repeaters spare buffers and delay cells repeat long connections"
route_touched $block $touched edits

# ANTENNAS
# A diode would be a new cell. The scratch session inserts jumpers at global routing, the repeaters
# above shorten the longest connections, and a net that still breaks the rule is routed again on the
# two lowest signal layers (flow/change/route.tcl). Jumper repair after detailed routing is not run: in
# run change_1 it mended none of three nets and left minimum-area violations all over the block.

# TIMING OF THE CHANGE
# On the flow's own extraction of the routed change, made on a copy, at every corner of the flow
# (flow/change/timing.tcl): the hold, setup and slew slacks of the pins named, as a dictionary by kind
# and pin. A slew slack is "met" for a pin within the flow's limit.
proc change_timing {block pins tag} {
  set list $::env(RESULTS_DIR)/6_0_timing_$tag.txt
  set out [open $list w]
  puts $out [join $pins "\n"]
  close $out
  write_db $::env(RESULTS_DIR)/6_0_timing.odb
  set ::env(CHANGE_TIMED_PINS) $list
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/6_0_timing_$tag.log
  if {[catch {exec $openroad -exit -no_splash $::change_dir/timing.tcl > $log 2>@1} message]} {
    error "change: timing of the change failed ($log): $message"
  }
  file delete $::env(RESULTS_DIR)/6_0_timing.odb
  set slacks [dict create hold {} setup {} slew {}]
  set in [open $log r]
  while {[gets $in line] >= 0} {
    if {[string is list $line] && [llength $line] == 3 && [lindex $line 0] in {hold setup slew}} {
      dict set slacks {*}$line
    }
  }
  close $in
  foreach pin $pins {
    foreach kind {hold setup slew} {
      if {![dict exists $slacks $kind $pin] || (![string is double -strict [dict get $slacks $kind $pin]] &&
                                                  !($kind eq "slew" && [dict get $slacks $kind $pin] eq "met"))} {
        error "change: no $kind slack for $pin in $log"
      }
    }
  }
  return [list $slacks $log]
}

# Every pin on the signal nets that the change routed
proc touched_pins {block} {
  set pins {}
  foreach name $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $pins]
}

# Gives a spare back its base connections (its inputs on the cluster's ties, its output free)
proc restore_spare {block inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set key "[$inst getName]/$pin"
      if {[dict exists $::base_connections $key]} {
        change_pin $block [$inst getName] $pin [$block findNet [dict get $::base_connections $key]]
      } elseif {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch 1
      }
    }
  }
}

# SETUP AND SLEW
# A touched net with a pin under the margin of setup, or over the flow's slew limit, at any corner has
# its driver looked at: a spare delay cell that repeats a connection gives way to the nearest free spare
# buffer within half a pitch, or to a plain wire where none is left, and any other driver gets the spare
# buffer that best halves its longest connection, if that is over half a pitch. Each net is repaired
# once, and the repaired nets are routed again before the next round.
set setup_margin 0.05
set repaired {}
for {set setup_round 0} {$setup_round < 2} {incr setup_round} {
  lassign [change_timing $block [touched_pins $block] setup$setup_round] slacks log
  set nets {}
  dict for {pin slack} [dict get $slacks setup] {
    set slew [dict get $slacks slew $pin]
    if {$slack < $setup_margin || $slew ne "met"} {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] ni $nets && [$net getName] ni $repaired} {
        lappend nets [$net getName]
      }
    }
  }
  puts "change: [llength $nets] touched nets carry a pin under $setup_margin ns of setup or over its slew limit"
  if {[llength $nets] == 0} {
    break
  }
  set mark [llength $touched]
  foreach name $nets {
    lappend repaired $name
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "change: $name has no driver or no load to repair"
      continue
    }
    set inst [$driver getInst]
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1" &&
        [dict exists $::base_connections "[$inst getName]/A"]} {
      set input [[$inst findITerm A] getNet]
      set at [pin_point [$inst findITerm A]]
      set best ""
      foreach spare [free_spares $block sg13g2_buf_2 X] {
        set distance [manhattan $at [pin_point [$spare findITerm A]]]
        if {$distance <= $limit / 2 && ($best eq "" || $distance < $best_distance)} {
          set best $spare
          set best_distance $distance
        }
      }
      restore_spare $block $inst
      if {$best ne ""} {
        change_pin $block [$best getName] A $input
        change_pin $block [$best getName] X $net
        puts "change: $name: delay cell [$inst getName] gives way to buffer [$best getName]"
      } else {
        foreach load $loads {
          change_pin $block [[$load getInst] getName] [[$load getMTerm] getName] $input
        }
        puts "change: $name: delay cell [$inst getName] gives way to a plain wire"
      }
      continue
    }
    set farthest [lindex $loads 0]
    foreach load $loads {
      if {[manhattan [pin_point $driver] [pin_point $load]] > [manhattan [pin_point $driver] [pin_point $farthest]]} {
        set farthest $load
      }
    }
    if {[manhattan [pin_point $driver] [pin_point $farthest]] <= $limit / 2} {
      puts "change: $name has no connection over half a pitch to repeat"
    } elseif {[repeat_connection $block $driver $farthest] ne ""} {
      puts "change: $name repeated for setup or slew"
    }
  }
  route_touched $block [lsort -unique [lrange $touched $mark end]] setup$setup_round
  set touched [lsort -unique $touched]
}

# HOLD
# A new or changed register's data input that misses hold by the margin gets the nearest free spare
# delay cell in front of it, and the two nets are routed again.
set hold_margin 0.05
for {set hold_round 0} {$hold_round < 2} {incr hold_round} {
  set pins {}
  set iterms [dict create]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
          [[$iterm getMTerm] getName] eq "D"} {
        set pin "[[$iterm getInst] getName]/D"
        lappend pins $pin
        dict set iterms $pin $iterm
      }
    }
  }
  lassign [change_timing $block $pins hold$hold_round] slacks log
  set late {}
  dict for {pin slack} [dict get $slacks hold] {
    if {$slack < $hold_margin} {
      lappend late [list [dict get $iterms $pin] $slack]
    }
  }
  puts "change: [llength $late] register inputs on touched nets within $hold_margin ns of hold"
  if {[llength $late] == 0} {
    break
  }
  set free [free_spares $block sg13g2_dlygate4sd3_1 X]
  set mark [llength $touched]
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
    set delayed [spare_net $block $best]
    change_pin $block [$best getName] A $net
    change_pin $block [$best getName] X $delayed
    change_pin $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delayed
    puts [format "change: %s/%s at %.3f ns of hold behind %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slack [$best getName]]
  }
  # change_pin lists each net that it changes, the spare's tie nets too.
  route_touched $block [lsort -unique [lrange $touched $mark end]] hold$hold_round
  set touched [lsort -unique $touched]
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

# HELD WIRES
# Every net that the change did not route again keeps its wire entry for entry.
set moved 0
dict for {name entries} $wires_before {
  set net [$block findNet $name]
  if {$name in $touched} {
    continue
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wires_entries [$net getWire]] ne $entries} {
    incr moved
    if {$moved <= 10} {
      puts "change: the wire of $name changed, though the change did not route it"
    }
  }
}
if {$moved > 0} {
  error "change: $moved wires that the change did not route differ from the base's"
}
puts "change: [expr {[dict size $wires_before] - [llength $touched]}] nets not routed again keep their wires"

# REVISION
source [file dirname [info script]]/../scripts/revision.tcl
set revision [revision_value $block]
if {$revision != $::env(CHANGE_REVISION)} {
  error [format "change: the revision ties give 0x%02x, not 0x%02x" $revision $::env(CHANGE_REVISION)]
}
puts [format "change: revision 0x%02x" $revision]

# TIMING
# On the flow's own extraction of the last routing, made on a copy; sign-off extracts the block again.
# Every pin of a touched net that misses setup or hold at any corner, or is over the flow's slew limit,
# is listed in the report 6_0_change_timing.rpt and counted in the log.
lassign [change_timing $block [touched_pins $block] final] slacks log
set out [open $::env(REPORTS_DIR)/6_0_change_timing.rpt w]
set misses [dict create setup 0 hold 0 slew 0]
foreach kind {setup hold slew} {
  dict for {pin slack} [dict get $slacks $kind] {
    if {$slack ne "met" && $slack < 0} {
      puts $out [list $kind $pin $slack]
      dict incr misses $kind
    }
  }
}
close $out
puts [format "change: %d pins of %d on touched nets miss setup, %d miss hold, %d are over the slew limit" \
  [dict get $misses setup] [dict size [dict get $slacks setup]] [dict get $misses hold] [dict get $misses slew]]
set in [open $log r]
set text [read $in]
close $in
puts [string range $text [string first "worst slack max" $text] end]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
