# Clock insertion delay and skew at every register and SRAM clock pin, slow corner.
# Usage: IPM_ODB=... [IPM_SPEF=...] openroad -exit flow/scripts/clock_report.tcl
source [file join [file dirname [info script]] read_slow_design.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(IPM_SPEF)]} {
  read_spef $::env(IPM_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ARRIVALS
# Register leaves and SRAM clock pins are reported apart, because the SRAMs are clocked early
# on purpose.
foreach clock {clk hclk} {
  set groups [dict create registers {} srams {}]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set group [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "srams" : "registers"}]
    dict lappend groups $group [get_property $pin arrival_max_rise]
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK %-4s %-9s pins %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
      $clock $group [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}
