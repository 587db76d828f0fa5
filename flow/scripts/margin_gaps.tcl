# Endpoint slack and net load and slew of one database, for flow/margin_gaps.py.
# Usage: IPM_ODB=... [IPM_SPEF=... | IPM_ESTIMATE=-global_routing] IPM_CORNER=slow|fast \
#   IPM_GAPS=out.tsv openroad -exit -no_splash flow/scripts/margin_gaps.tcl
# Port delays count from the registers' clock arrival, as in sign-off
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
read_parasitics
# Every database compared has its clock tree
set_propagated_clock [all_clocks]
set out [open $::env(IPM_GAPS) w]

# ENDPOINTS
# Setup at the slow corner and hold at the fast one, for every endpoint within 1 ns of failing
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
  puts $out "ENDPOINT\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}

# NETS
# Each signal net's total load and its driver's worst transition
set scene [sta::cmd_scene]
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set slew [expr {max([get_property $drivers slew_max_rise], [get_property $drivers slew_max_fall])}]
  puts $out "NET\t[get_full_name $net]\t[$net capacitance $scene max]\t$slew"
}
close $out
puts "margin gaps: written to $::env(IPM_GAPS)"
