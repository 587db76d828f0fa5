source [file join [file dirname [info script]] registers.tcl]
read_db $::env(IPM_ODB)
set block [ord::get_db_block]
set out [open $::env(IPM_POWER_DUMP) w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return [join $pins ,]
}

# REGISTERS AND MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $inst]} {
    set holder [hold_multiplexer $inst]
    if {$holder ne ""} {
      set holder [plain [$holder getName]]
    }
    puts $out [join [list register [plain [$inst getName]] [$master getName] [signal_pins $inst] $holder] \t]
  } elseif {[$master getType] eq "BLOCK"} {
    puts $out [join [list macro [plain [$inst getName]] [$master getName] [signal_pins $inst]] \t]
  }
}

# CLOCK NETWORK
# Walked down from every clock port through buffers, inverters and the clock pins of gates. Every
# other pin that the walk reaches is written out, so that a clock into logic cannot pass unseen.
set queue {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] eq "CLOCK"} {
    puts $out "port\t[$port getName]"
    lappend queue [list [$port getNet] [$port getName]]
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net parent
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set gate [expr {[string match "*slgcp*" $master] && $pin eq "CLK"}]
    if {$gate || [regexp {^sg13g2_(buf|inv)_} $master]} {
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      puts $out [join [list cell $name $master $pin [[$output getMTerm] getName] $parent] \t]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $name]
      }
    } elseif {[is_register $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
      puts $out [join [list sink $name $master $pin $parent] \t]
    } else {
      puts $out [join [list other $name $master $pin $parent] \t]
    }
  }
}
close $out
