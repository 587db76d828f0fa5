proc is_register {inst} {
  return [string match "sg13g2_*df*" [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A hold multiplexer is the logic cell that drives D and also reads the register's own Q. Registers
# (the scan chain) and exclusive-or cells (counters) are not taken for one.
proc hold_multiplexer {register} {
  set d [$register findITerm D]
  set q [$register findITerm Q]
  if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} {
    return ""
  }
  set driver [driver_of [$d getNet]]
  if {$driver eq "" || [regexp {df|xor|xnor} [[$driver getMaster] getName]]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [$q getNet]} {
      return $driver
    }
  }
  return ""
}
