# ROUTING OF THE TOUCHED NETS
# Only the nets that the change touched are routed again, in a scratch session that holds every other
# wire as fixed special wiring (flow/change/route_held.tcl); their new wires are then spliced into the
# changed database (flow/change/wires.tcl). A detailed route on the whole database reworks nets far from
# the change as well: run change_1 rerouted 50,910.
source [file dirname [info script]]/wires.tcl
set ::change_dir [file dirname [info script]]

proc route_touched {block names tag} {
  global touched
  set scratch $::env(RESULTS_DIR)/6_0_scratch_$tag
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(CHANGE_SDC) $::env(RESULTS_DIR)/6_0_base.sdc
  # A held wire can bar a changed pin's only access. Each pass releases the held nets that detailed
  # routing left in a marker beside a routed one; the last pass routes to the end and keeps its markers.
  set passes 3
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set dir ${scratch}_$pass
    file delete -force $dir
    file mkdir $dir
    set routable {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "change: touched net $name not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # A net left with one pin or none has nothing to route.
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routable $name
      }
    }
    set out [open $dir/touched.txt w]
    puts $out [join $routable "\n"]
    close $out
    write_def $dir/design.def
    set ::env(CHANGE_SCRATCH) $dir
    if {$pass < $passes} {
      set ::env(CHANGE_DRT_ITER) 12
    } else {
      unset -nocomplain ::env(CHANGE_DRT_ITER)
    }
    if {[catch {exec $openroad -exit -no_splash -no_init $::change_dir/route_held.tcl \
                  > $dir/route.log 2>@1} message]} {
      error "change: routing in $dir failed: $message"
    }
    set released {}
    set markers 0
    set in [open $dir/drc.rpt r]
    while {[gets $in line] >= 0} {
      if {[string match "*violation type:*" $line]} {
        incr markers
      }
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {![regexp {^net:(.+)$} $source -> name]} {
            continue
          }
          set name [[report_net $block $name $dir/drc.rpt] getName]
          if {$name ni $names && $name ni $released} {
            lappend released $name
          }
        }
      }
    }
    close $in
    puts "change: pass $pass ($tag) routed [llength $routable] nets, $markers markers left"
    if {$markers == 0 || $pass == $passes} {
      break
    }
    if {[llength $released] == 0} {
      puts "change: no held net lies in the markers, so no pass can mend them"
      break
    }
    puts "change: released [llength $released] held nets: [join $released { }]"
    set names [concat $names $released]
    set touched [lsort -unique [concat $touched $released]]
  }
  set spliced [wires_read $block $dir/wires.txt]
  if {[lsort $spliced] ne [lsort $routable]} {
    error "change: the scratch routing returned other nets than it was given"
  }
  file copy -force $dir/drc.rpt $::env(REPORTS_DIR)/6_0_change_drc_$tag.rpt
  file copy -force $dir/antennas.log $::env(REPORTS_DIR)/6_0_change_antennas_$tag.log
  puts "change: [llength $routable] nets routed again with every other wire held ($tag)"

  # A net that still breaks the antenna rule climbed to an upper layer far from its driver. Routed on
  # the two lowest signal layers only, each of its wires joins the driver by the time it is drawn.
  set broken {}
  set in [open $dir/antennas.log r]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [report_net $block $name $dir/antennas.log]
    } elseif {[string match "*VIOLATED*" $line] && [$net getName] ni $broken} {
      lappend broken [$net getName]
    }
  }
  close $in
  if {[llength $broken] > 0 && ![info exists ::env(CHANGE_TOP_LAYER)]} {
    puts "change: [llength $broken] nets break the antenna rule ($tag): [join $broken { }]"
    set ::env(CHANGE_TOP_LAYER) Metal3
    route_touched $block $broken ${tag}_antenna
    unset ::env(CHANGE_TOP_LAYER)
  } elseif {[llength $broken] > 0} {
    puts "change: [llength $broken] nets still break the antenna rule ($tag): [join $broken { }]"
  }
}

# The scratch session read the design from DEF, whose escapes a name in its reports may or may not keep.
proc report_net {block name report} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "change: net $name in $report not found"
  }
  return $net
}
