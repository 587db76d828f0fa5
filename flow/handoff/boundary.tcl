# Worst slack of each data port against each clock, one line "port clock max|min slack_ns".
proc boundary_slacks {file} {
  set out [open $file w]
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach clock [all_clocks] {
      foreach side {max min} {
        if {$input} {
          set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1]
        }
        set worst ""
        foreach end $ends {
          if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
          }
        }
        if {$worst ne ""} {
          puts $out [format "%s %s %s %.4f" [get_full_name $port] [get_name $clock] $side [expr {$worst * 1e9}]]
        }
      }
    }
  }
  close $out
}

# Late and early rising clock arrival at each reference pin named in a file, one line each.
proc clock_arrivals {pin_file file} {
  set names [open $pin_file]
  set out [open $file w]
  foreach name [split [string trim [read $names]] "\n"] {
    set pin [get_pins $name]
    puts $out [format "{%s} %.6f %.6f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $names
  close $out
}

# Worst slack of the whole block on each side, one line "max|min slack_ns".
proc worst_slacks {file} {
  set out [open $file w]
  foreach side {max min} {
    puts $out [format "%s %.4f" $side [worst_slack -$side]]
  }
  close $out
}
