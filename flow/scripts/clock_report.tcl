# Clock insertion delay and skew at every register and SRAM clock pin, slow corner.
# Usage: IPM_ODB=... [IPM_SPEF=...] openroad -exit flow/scripts/clock_report.tcl
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
read_parasitics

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
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set spread [expr {[lindex $sorted [expr {$count * 19 / 20}]] - [lindex $sorted [expr {$count / 20}]]}]
    puts [format "CLOCK %-4s %-9s pins %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns  5th to 95th %.3f ns" \
      $clock $group $count [lindex $sorted 0] $mean [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] $spread]
    if {$clock eq "clk" && $group eq "registers"} {
      set register_mean $mean
      set register_spread $spread
    }
  }
}

# TREE BUDGET
# The plan's budget for clk registers at slow (Clock tree and timing)
set insertion_budget 2.2
set spread_budget 0.3
set failures 0
if {![info exists register_mean]} {
  puts "CLOCK FAIL: no register is clocked by clk"
  exit 1
}
if {$register_mean > $insertion_budget} {
  puts [format "CLOCK FAIL: mean insertion %.3f ns is over the budget of %.1f ns" $register_mean $insertion_budget]
  incr failures
}
if {$register_spread > $spread_budget} {
  puts [format "CLOCK FAIL: 5th to 95th percentile %.3f ns is over the budget of %.1f ns" $register_spread $spread_budget]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "CLOCK PASS: clk registers within the tree budget"
