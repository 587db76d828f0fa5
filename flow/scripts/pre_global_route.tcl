# MARGINS
# Set from the gaps between this stage's estimate and sign-off's extraction of the routed block
# before its ECO (flow/margin_gaps.py, plan section Repair margins):
# - slew: the extraction reads up to 36% more than the estimate on 99% of drivers above 0.3 ns, so
#   repair aims 30% under the limit. The 91 nets over 1.0 ns at extraction were estimated at 0.68 to
#   1.0 ns here, and placement repair, which works before any wire is known, keeps no slew margin.
# - setup: apart from the paths behind those nets, near-critical endpoints extract up to 0.37 ns
#   worse than estimated here.
# - hold: the estimate here is within 0.08 ns of the extraction on 99% of endpoints within 0.1 ns
#   of failing, against 0.24 ns for the tree stage's, so hold is repaired here to that margin.
#   At the tree stage's 0.1 ns, 12,000 endpoints would need repair to cover 0.24 ns.
set ::env(SLEW_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.35
set ::env(HOLD_SLACK_MARGIN) 0.08

# MACRO DIODES
# An SRAM's abstract states only part of the macro's own wire between a pin and its gates, and a
# gate whose driver sits inside a macro is protected only from the layer that joins the two. Each
# macro input and each gate that a macro output drives gets an sg13g2_antennanp beside it, placed
# here so that the router joins it in the net's first stretch.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode_master getHeight]
set diode_inputs 0
set diode_loads 0

proc add_macro_diode {block master net x y} {
  set name "macro_diode_[incr ::macro_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set ::macro_diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Every pin sits on the macro's south or north edge, so the diode goes below or above it, and
      # the legalizer takes it to the first row past the halo
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set y [expr {[$macro yMin] - $diode_height}]
      } else {
        set y [$macro yMax]
      }
      add_macro_diode $block $diode_master $net $x $y
      incr diode_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_macro_diode $block $diode_master $net [expr {$x + [[$gate getMaster] getWidth]}] $y
        incr diode_loads
      }
    }
  }
}
puts "macro diodes: $diode_inputs at macro inputs, $diode_loads at gates that macros drive"
global_connect
detailed_placement
check_placement -verbose
