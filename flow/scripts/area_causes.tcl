# Two causes of area at placement, counted on a placed database.
# Usage: IPM_ODB=.../3_place.odb openroad -exit -no_splash flow/scripts/area_causes.tcl
# 1. Hold multiplexers: registers whose D input is driven by a logic cell that also reads the
#    register's own Q, which a register with a clock gate of its own would not need. By unit and by
#    cell. Registers (the scan chain) and exclusive-or cells (counters) are not counted.
# 2. Fanout trees: the buffers that repair named fanout*, by the net that they split, traced back
#    through the tree, slew buffers and port buffers to its root driver or port.
source [file join [file dirname [info script]] registers.tcl]
read_db $::env(IPM_ODB)
set block [ord::get_db_block]

proc unit_of {name} {
  if {[string first / $name] >= 0} {
    return [lindex [split $name /] 0]
  }
  return [lindex [split $name .] 0]
}

# HOLD MULTIPLEXERS
set registers [dict create]
set fed_back [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr registers $unit
  set driver [hold_multiplexer $inst]
  if {$driver ne ""} {
    dict incr fed_back $unit
    dict incr masters [[$driver getMaster] getName]
  }
}
dict for {unit count} $registers {
  set held [expr {[dict exists $fed_back $unit] ? [dict get $fed_back $unit] : 0}]
  puts [format "HOLD %-32s registers %6d  with a hold multiplexer %5d" $unit $count $held]
}
dict for {master count} $masters {
  puts [format "HOLD cell %-20s %5d" $master $count]
}

# FANOUT TREES
proc is_fanout_buffer {inst} {
  return [regexp {^fanout[0-9]+$} [lindex [split [$inst getName] /] end]]
}

set roots [dict create]
foreach inst [$block getInsts] {
  if {![is_fanout_buffer $inst]} {
    continue
  }
  set node $inst
  set root ""
  while {$root eq ""} {
    set net [[$node findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root "port [$net getName]"
    } elseif {[is_fanout_buffer $driver] || [regexp {^(load_slew|input)[0-9]+$} [$driver getName]]} {
      set node $driver
    } else {
      set root "[$driver getName] ([[$driver getMaster] getName])"
    }
  }
  dict incr roots $root
}
set total 0
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
  incr total $count
  if {$count >= 20} {
    puts [format "FANOUT %5d buffers under %s" $count $root]
  }
}
puts [format "FANOUT %5d buffers in all, under %d roots" $total [dict size $roots]]
