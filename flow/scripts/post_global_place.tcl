# SCAN CHAINS
# The flops that scan_replace swapped in are stitched after global placement onto the RTL's scan
# ports: nine chains on clk and one on hclk. Each clock's flops are ordered in a serpentine of
# horizontal bands and cut into equal chains. A synchronizer's first stage never ends a chain,
# so that no metastable output reaches scan_out.
set block [ord::get_db_block]
set band_height 40.0
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc scan_flops_of_clock {block clock_name band_height} {
  set keyed {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set band [expr {int([lindex $location 1] / 1000.0 / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc is_first_stage {inst} {
  return [string match *meta* [$inst getName]]
}

proc stitch_chain {block flops index scan_enable_net} {
  # A first stage at the end trades places with its neighbour
  set last [expr {[llength $flops] - 1}]
  if {[is_first_stage [lindex $flops $last]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
  }

  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable_net
    set previous_net [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low: the tie cell goes, and the port joins the last flop's output
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_term getNet]
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan_out\[$index\] is not driven by a lone tie cell"
  }
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  $out_term connect $previous_net
  odb::dbNet_destroy $tie_net
  puts "scan chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

proc split_chains {flops count} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

set core_flops [scan_flops_of_clock $block clk $band_height]
set fabric_flops [scan_flops_of_clock $block hclk $band_height]
set chains [concat [split_chains $core_flops 9] [list $fabric_flops]]
for {set index 0} {$index < 10} {incr index} {
  stitch_chain $block [lindex $chains $index] $index $scan_enable_net
}

# SCAN PORT BUFFERS
# Global placement buffered the ports before the chains existed, and skips test_mode, which the
# flow SDC holds by case analysis. Each of these ports gets its buffer here, placed at the core's
# edge next to the port: an input drives only its buffer, and an output is driven only by one.
# Repair after placement sizes the wire beyond it.
proc buffer_port {block port_name buffer_name} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
  set inner_net [odb::dbNet_create $block "${buffer_name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set index 0} {$index < 10} {incr index} {
  buffer_port $block "scan_in\[$index\]" "scan_in_${index}_buffer"
  buffer_port $block "scan_out\[$index\]" "scan_out_${index}_buffer"
}
buffer_port $block test_mode test_mode_buffer

# SUPPLY PINS
# Port buffers added by global placement and the scan port buffers join the supply nets here.
global_connect

source $::env(IPM_SPARES)
source $::env(IPM_CLOCK_LEAVES)

# TIE CELLS
# The floorplan gives every tied pin a tie cell of its own: 9,425 in run signoff_5, 4.9% of the
# cell area, nearly all on the reset pins of flops without a reset and on the SRAMs' test pins.
# Pins tied to one value share a cell in groups of at most 8 within a short span, the Liberty
# fanout limit, and each kept cell moves to the centre of its group.
set tie_span [expr {int($::env(IPM_TIE_SPAN) * [$block getDbUnitsPerMicron])}]
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set tie_pins {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    # A tie that drives a port stays as it is, and so do the spares' and the revision's
    set net [[$inst getFirstOutput] getNet]
    if {[$inst isDoNotTouch] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tie_pins [sink_of $iterm]
      }
    }
  }

  # A group takes over the net of one of its pins that no other group has taken
  set taken {}
  foreach group [split_sinks $tie_pins 8 $tie_span] {
    set net ""
    foreach sink $group {
      set candidate [[lindex $sink 0] getNet]
      if {[lsearch -exact $taken [$candidate getName]] < 0} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      error "tie cells: no free net for a group of [llength $group] pins"
    }
    lappend taken [$net getName]
    move_sinks $group $net
    place_at [[$net getFirstOutput] getInst] [group_centre $group]
  }
  set kept [llength $taken]
  foreach inst $ties {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "$tie_master: [llength $tie_pins] pins share $kept cells, against [llength $ties] before"
}

# REVISION TIES
# Each revision bit's high and low tie cells move to the centre of the pins that the bit drives, so
# that either cell is a short wire from the read logic.
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match *g_revision* [$inst getName]]} {
    continue
  }
  incr revision_ties
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sink_of $iterm]
    }
  }
  lassign [group_centre $pins] x y
  set bit [string range [$inst getName] 0 [string last . [$inst getName]]]
  foreach pair [list "${bit}high" "${bit}low"] {
    set tie [$block findInst $pair]
    if {$tie eq "NULL"} {
      error "spares: no revision tie $pair"
    }
    place_at $tie [list $x $y]
    incr x [[$tie getMaster] getWidth]
  }
}
if {$revision_ties != 16} {
  error "spares: $revision_ties revision tie cells, expected 16"
}
