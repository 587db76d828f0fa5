foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design hakea_ipm
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(HANDOFF_DUMP) w]

proc box_line {tag name box} {
  global units
  set layer [[$box getTechLayer] getName]
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value / $units}]]
  }
  return "$tag $name $layer [join $values]"
}

# NETLIST
foreach bterm [$block getBTerms] {
  puts $out "netport [$bterm getName] [$bterm getIoType]"
}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $out "instances $master $count"
}

# ABSTRACT
# Read after linking, so that the netlist's own module is the top and not the abstract.
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster hakea_ipm]
if {$master eq "NULL" || ![$master isBlock]} {
  error "the abstract holds no block hakea_ipm"
}
puts $out "size [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]"
foreach mterm [$master getMTerms] {
  puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [box_line shape [$mterm getName] $box]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [box_line obs - $box]
}
close $out
puts "HANDOFF SESSION END"
