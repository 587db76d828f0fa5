read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# NETLISTS
# The timing netlist keeps the antenna diodes, because sign-off's parasitics name their pins.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)

# LAYOUT FACTS
# Outline, layers and every port's shapes in microns, for the abstract and its read-back.
proc um {value} {
  global units
  return [format %.3f [expr {$value / $units}]]
}

set facts [open $::env(HANDOFF_FACTS) w]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [um [$point x]] [um [$point y]]
}
puts $facts "outline $outline"

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $facts "layer [$layer getName] [$layer getType] [um [$layer getSpacing]]"
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $facts "port $name [$bterm getIoType] [$bterm getSigType]"
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      puts $facts "connects $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "shape $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {master count} $counts {
  puts $facts "instances $master $count"
}
close $facts
