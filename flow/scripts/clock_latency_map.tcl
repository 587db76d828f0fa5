# Usage: IPM_ODB=... IPM_LATENCY=out.tsv [IPM_SPEF=...] [IPM_DEF=out.def] openroad -exit flow/scripts/clock_latency_map.tcl
source [file join [file dirname [info script]] read_design.tcl]
set_propagated_clock [all_clocks]
read_parasitics

# REGISTER ARRIVALS
# SRAM clock pins are left out on purpose, because the picture outlines the SRAMs instead.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set map [open $::env(IPM_LATENCY) w]
puts $map "instance\tx_um\ty_um\tlatency_ns"
set sinks 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  puts $map [format "%s\t%.3f\t%.3f\t%.4f" [get_full_name [get_cells -of_objects $pin]] $x $y \
    [get_property $pin arrival_max_rise]]
  incr sinks
}
close $map
if {$sinks == 0} {
  error "no register is clocked by clk"
}
puts "LATENCY $sinks registers of clk written to $::env(IPM_LATENCY)"

# PLACEMENT FOR THE PICTURE
if {[info exists ::env(IPM_DEF)]} {
  write_def $::env(IPM_DEF)
}
