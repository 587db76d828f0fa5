# REVISION
# The revision that the tie cells give: each bit's loads must hang on exactly one cell of its pair.
proc revision_value {block} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set loaded {}
    foreach side {high low} {
      set inst [$block findInst "ahb_regs/g_revision\\\[$bit\\\].$side"]
      if {$inst eq "NULL"} {
        error "revision: no tie cell for bit $bit, $side"
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend loaded $side
      }
    }
    if {[llength $loaded] != 1} {
      error "revision: bit $bit is read from [llength $loaded] tie cells"
    }
    if {$loaded eq "high"} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return $value
}
