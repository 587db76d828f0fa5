source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# TIMING MODEL
report_worst_slack -max
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name hakea_ipm $::env(HANDOFF_LIBERTY)

# BOUNDARY FIGURES
# write_timing_model sets the SDC's derates aside while it writes, so its arcs are nominal. The
# check arcs are measured again here, under the derates and without them, and liberty.py writes
# the derated values. Each data input is launched from an ideal edge of each clock in turn, as the
# model counts its arcs, so the crossing exceptions between clocks take no part.
set figures [open $::env(HANDOFF_FIGURES) w]
set data_inputs [all_inputs -no_clocks]

proc source_port {clock} {
  return [get_full_name [lindex [$clock sources] 0]]
}

proc check_margins {label} {
  global figures data_inputs
  set worst {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $data_inputs
    set launch [lindex [$clock waveform] 0]
    foreach port $data_inputs {
      foreach side {max min} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {![$end is_check]} {
              continue
            }
            set data [expr {[$end data_arrival_time] - $launch}]
            set latency [$end target_clk_delay]
            if {$side eq "max"} {
              set margin [expr {$data - $latency + [$end margin]}]
            } else {
              set margin [expr {$latency - $data + [$end margin]}]
            }
            set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set key "[get_full_name $port] $edge [source_port $clock] $capture $side"
            if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
              dict set worst $key $margin
            }
          }
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
  dict for {key margin} $worst {
    puts $figures "check $label $key [format %.6f [expr {$margin * 1e9}]]"
  }
}

check_margins derated
unset_timing_derate
check_margins nominal

# Clock-to-output delays of the latest and the earliest path, with nominal delays because the
# chip's derates reach these arcs. The model's tables count the load with the output pin's own
# capacitance, so each port is loaded with a table index less that capacitance, at every index and
# midway between. A load set after a timing update is timed with stale parasitics, so the SPEF is
# read again at every step.
set model [open $::env(HANDOFF_LIBERTY)]
set text [read $model]
close $model
# Outputs driven by stronger cells get a table of their own load index, so every index is measured.
set totals {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
  set index [split [string map {" " ""} $index] ","]
  lappend totals {*}$index
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
    lappend totals [expr {($low + $high) / 2}]
  }
}
set totals [lsort -real -unique $totals]
set pin_caps {}
foreach {match name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
  dict set pin_caps $name $capacitance
}

set outputs [all_outputs]
foreach total $totals {
  set loads {}
  foreach port $outputs {
    set name [get_full_name $port]
    set own [expr {[dict exists $pin_caps $name] ? [dict get $pin_caps $name] : 0}]
    set load [expr {max(0, $total - $own)}]
    set_load $load $port
    dict set loads $name [expr {$load + $own}]
  }
  read_spef $::env(HANDOFF_SPEF)
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    set edge_times [dict create rise [lindex [$clock waveform] 0] fall [lindex [$clock waveform] 1]]
    foreach port $outputs {
      set pin [sta::get_port_pin $port]
      foreach launch {rise fall} {
        foreach edge {rise fall} {
          set row {}
          foreach side {max min} {
            set end [lindex [find_timing_paths -${launch}_from $clock -${edge}_to $port -path_delay $side] 0]
            if {$end ne ""} {
              lappend row [format %.6f [expr {([$end data_arrival_time] - [dict get $edge_times $launch]) * 1e9}]]
            }
          }
          if {[llength $row] == 2} {
            lappend row [get_property $pin slew_max_$edge] [get_property $pin slew_min_$edge]
            set name [get_full_name $port]
            puts $figures "output $name $edge [source_port $clock] $launch [format %.6f [dict get $loads $name]] $row"
          }
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}
close $figures
