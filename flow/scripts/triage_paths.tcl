# Worst setup path of each start and end register group on a placed or routed database.
# Usage: IPM_ODB=... openroad -exit flow/scripts/triage_paths.tcl
source [file join [file dirname [info script]] read_design.tcl]
read_parasitics
report_worst_slack -max
report_tns

# GROUPS
# Bus bits and pin names are folded, so each line stands for one register group pair.
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set worst [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $start {[*]} start
  regsub -all {\[[0-9]+\]} $end {[*]} end
  regsub {/[A-Z_0-9]+$} $start {} start
  regsub {/[A-Z_0-9]+$} $end {} end
  set key "$start -> $end"
  if {![dict exists $worst $key]} {
    dict set worst $key [get_property $path slack]
  }
}
dict for {key slack} $worst {
  puts [format "PATH %8.3f %s" $slack $key]
}
