# SPARE CELLS
# Clusters of spare cells on a square grid over the standard-cell area, for changes made later in
# metal only (plan, Spare cells). A grid point inside a macro's halo or off the rows moves up or
# down its column to the nearest free row, by at most half a pitch, else it has no cluster. Inputs
# are tied low, by at most 8 pins a tie cell, the Liberty fanout limit, and each cluster also has a
# high tie for the flop's reset pin and for a change that needs a constant 1. Gates and ties are
# dont_touch. The flops are not, so that the tree builder can hang their clock pins on leaves.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr {int($::env(IPM_SPARE_PITCH) * $units)}]
set halo [expr {int(10 * $units)}]
set spare_masters $::env(IPM_SPARE_CELLS)
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set clock_net [[$block findBTerm clk] getNet]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_point_free {block blocked x y width} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return [$box yMin]
    }
  }
  return 0
}

proc spare_tie {block tie_master name} {
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie getFirstOutput] connect $net
  return [list $tie $net]
}

# The cluster's width on its row, with a site between cells
set site [[lindex [$block getRows] 0] getSite]
set gap [$site getWidth]
set cluster_width [expr {3 * ([$tie_master getWidth] + $gap) + [$high_master getWidth] + $gap}]
foreach name $spare_masters {
  incr cluster_width [expr {[[[ord::get_db] findMaster $name] getWidth] + $gap}]
}

set core [$block getCoreArea]
set clusters 0
set spares 0
set spare_area 0
for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
  for {set row 0} {[$core yMin] + $pitch / 2 + $row * $pitch < [$core yMax]} {incr row} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch - $cluster_width / 2}]
    set y0 [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
    set y ""
    for {set shift 0} {$shift <= $pitch / 2} {incr shift [$site getHeight]} {
      foreach candidate [list [expr {$y0 + $shift}] [expr {$y0 - $shift}]] {
        set row_y [spare_point_free $block $blocked $x $candidate $cluster_width]
        if {$row_y > 0} {
          set y $row_y
          break
        }
      }
      if {$y ne ""} {
        break
      }
    }
    if {$y eq ""} {
      puts "spares: no room for the cluster at column $column, row $row"
      continue
    }

    set prefix "spare_${column}_${row}"
    set cluster_cells {}
    set high [spare_tie $block $high_master "${prefix}_high"]
    set ties {}
    set tied 8
    set index 0
    foreach name $spare_masters {
      set master [[ord::get_db] findMaster $name]
      set inst [odb::dbInst_create $block $master "${prefix}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect [lindex $high 1]
          continue
        }
        if {$tied == 8} {
          lappend ties [spare_tie $block $tie_master "${prefix}_tie[llength $ties]"]
          set tied 0
        }
        $iterm connect [lindex $ties end 1]
        incr tied
      }
      lappend cluster_cells $inst
      incr index
    }

    # Ties first, then the spares, left to right on the row
    set cursor $x
    foreach inst [concat [list [lindex $high 0]] [lmap tie $ties {lindex $tie 0}] $cluster_cells] {
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor [expr {[[$inst getMaster] getWidth] + $gap}]
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      incr spares
    }
    incr clusters
  }
}
puts [format "spares: %d clusters at %.0f um, %d cells, %.0f um2" $clusters $::env(IPM_SPARE_PITCH) $spares \
  [expr {$spare_area / double($units * $units)}]]

# SUPPLY PINS
# A dont_touch cell is left out of global_connect, so the supplies are joined first. The revision's
# tie cells are dont_touch again from here on.
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && ![[$inst getMaster] isSequential]) || [string match *g_revision* $name]} {
    $inst setDoNotTouch 1
  }
}
