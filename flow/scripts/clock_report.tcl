# Clock insertion delay and skew at every register and SRAM clock pin, slow corner.
# Usage: IPM_ODB=... [IPM_SPEF=...] openroad -exit flow/scripts/clock_report.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_db $::env(IPM_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/test_off.sdc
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
