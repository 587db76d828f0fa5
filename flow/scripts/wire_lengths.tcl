read_db $::env(WIRE_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr double([$block getDbUnitsPerMicron])]

# LAYERS
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT { lappend cuts [$layer getName] }
  }
}

proc cut_of { via } {
  global via_cuts
  set name [$via getName]
  if { ![info exists via_cuts($name)] } {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if { $box_layer != "NULL" && [$box_layer getType] == "CUT" } {
        set layer [$box_layer getName]
        incr count
      }
    }
    set via_cuts($name) [list $layer $count]
  }
  return $via_cuts($name)
}

# NETS
set out [open $::env(WIRE_LENGTHS_FILE) w]
puts $out [join [concat net type macro terms $metals $cuts [lmap cut $cuts { string cat $cut _cuts }] pins] "\t"]

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }

  set macro 0
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set macro 1
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }

  array unset length
  array unset vias
  array unset via_cut_count
  foreach name $metals { set length($name) 0 }
  foreach name $cuts { set vias($name) 0; set via_cut_count($name) 0 }

  set wire [$net getWire]
  if { $wire != "NULL" } {
    array unset points
    set layer ""
    set previous {}
    $decoder begin $wire
    while { 1 } {
      set op [$decoder next]
      if { $op == $::odb::dbWireDecoder_END_DECODE } {
        break
      }
      switch $op {
        0 - 2 - 3 {
          # path, short, virtual wire
          set layer [[$decoder getLayer] getName]
          set previous {}
        }
        1 {
          # junction: the new path starts at an earlier point
          set layer [[$decoder getLayer] getName]
          set previous $points([$decoder getJunctionValue])
        }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if { $previous != {} } {
            set length($layer) [expr { $length($layer)
              + abs([lindex $point 0] - [lindex $previous 0])
              + abs([lindex $point 1] - [lindex $previous 1]) }]
          }
          set previous $point
          set points([$decoder getJunctionId]) $point
        }
        6 - 7 {
          if { $op == 6 } {
            set via [$decoder getVia]
          } else {
            set via [$decoder getTechVia]
          }
          lassign [cut_of $via] cut count
          if { $cut != "" } {
            incr vias($cut)
            incr via_cut_count($cut) $count
          }
          set layer [[$decoder getLayer] getName]
          set points([$decoder getJunctionId]) $previous
        }
      }
    }
  }

  set row [list [$net getName] $type $macro [llength $pins]]
  foreach name $metals { lappend row [format %.3f [expr { $length($name) / $dbu }]] }
  foreach name $cuts { lappend row $vias($name) }
  foreach name $cuts { lappend row $via_cut_count($name) }
  lappend row [join [lsort $pins] ","]
  puts $out [join $row "\t"]
}
close $out
