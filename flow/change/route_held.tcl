# ROUTING WITH HELD WIRES
# A scratch session for the change flow's routing. It reads the changed design from a DEF, since
# OpenDB's conversion below crashes on a database read from an .odb. Every routed net that the change
# did not touch becomes a special net, its wire turned shape by shape into special wiring, so that
# the global and detailed routers see it as fixed and route only the touched nets. Their wires are
# then written for the change flow to splice into the changed database (flow/change/wires.tcl).
#
# Environment: CHANGE_SCRATCH holds design.def and touched.txt (one net a line) and receives
# wires.txt, drc.rpt and antennas.log. CHANGE_SDC names the changed design's constraints, read with
# the slow corner's libraries so that the global router knows the clock nets and keeps them on the
# clock layers. CHANGE_DRT_ITER, if set, ends detailed routing after that many iterations, and
# CHANGE_TOP_LAYER keeps the routed nets below it.
# TECH_LEF, SC_LEF, ADDITIONAL_LEFS, SLOW_LIB_FILES, FASTROUTE_TCL and NUM_CORES are the flow's.
source [file dirname [info script]]/wires.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set scratch $::env(CHANGE_SCRATCH)
read_def $scratch/design.def
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(CHANGE_SDC)
set_thread_count $::env(NUM_CORES)

set in [open $scratch/touched.txt r]
set touched [split [string trim [read $in]] "\n"]
close $in
set routed [dict create]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: touched net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    error "route_held: touched net $name still has its wire"
  }
  dict set routed $name 1
}

# HELD NETS
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin $wire
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $item]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  # The path iterator leaves out the wire's patches (minimum-area and notch fills), and a router that
  # does not see them draws new wires 0.17 um from them (53 Metal2 space markers in a trial).
  foreach patch [wires_patches $wire] {
    odb::dbSBox_create $swire {*}$patch NONE
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    # A net with a single pin has no wire and nothing to route; any other is unrouted.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "route_held: net [$net getName] is not touched and has no wire"
    }
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "route_held: $held nets held as special wiring ($shapes shapes), [llength $touched] to route"

# ROUTING
source $::env(FASTROUTE_TCL)
set route_args [list -output_drc $scratch/drc.rpt -verbose 1]
# CHANGE_TOP_LAYER, if set, keeps the routed nets on the layers up to it (nets that broke the antenna rule).
if {[info exists ::env(CHANGE_TOP_LAYER)]} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(CHANGE_TOP_LAYER)
  set_routing_layers -signal $layers -clock $layers
  global_route -verbose
} else {
  global_route -verbose
  # Jumpers move a long wire's last stretch before a gate up a layer; the change may add no diode.
  repair_antennas -jumper_only
}
if {[info exists ::env(CHANGE_DRT_ITER)]} {
  lappend route_args -droute_end_iter $::env(CHANGE_DRT_ITER)
}
detailed_route {*}$route_args
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route_held: net $name was not routed"
  }
}
check_antennas -report_file $scratch/antennas.log
wires_write $block $touched $scratch/wires.txt
