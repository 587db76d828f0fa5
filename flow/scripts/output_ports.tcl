# OUTPUT PORTS
# Each output port must come from one flop through buffers only, or from a tie cell. The kit
# has no flop with an asynchronous set, so ahb_hreadyout is stored inverted in a flop that hresetn
# clears, and one inverter after it is allowed.
read_db $::env(IPM_ODB)
set block [ord::get_db_block]
set inverted_ports {ahb_hreadyout}
set failures 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  set net [$bterm getNet]
  set chain {}
  set inverters 0
  set origin ""
  while {$origin eq ""} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      set origin "no driver"
      break
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    lappend chain $name
    if {[string match sg13g2_buf_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $name] && $inverters == 0} {
      incr inverters
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?dfr} $name] || [$master isBlock]} {
      set origin flop
    } elseif {[string match sg13g2_tie* $name]} {
      set origin constant
    } else {
      set origin "logic ($name)"
    }
  }
  set allowed [expr {$inverters == 0 || $port in $inverted_ports}]
  if {$origin ni {flop constant} || !$allowed} {
    puts "FAIL $port: $origin through [join $chain { < }]"
    incr failures
  }
}
if {$failures > 0} {
  error "$failures output ports are not driven by a flop through buffers"
}
puts "output ports: each comes from a flop through buffers or from a tie cell"
