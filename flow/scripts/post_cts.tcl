# SRAM CLOCKS
# Each SRAM clock pin is moved up its branch of the tree to the last net that the clock reaches
# at least 0.8 ns before the mean register arrival at slow. The read path gains that time, and
# most of the inputs' large hold is met without delay cells. A gated SRAM has a gate of its own,
# which moves up the branch in its place. A pin stops below a net that already drives 8 loads.
set sram_lead 0.8
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set taps [dict create]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "register clock arrival: mean %.3f ns over %d pins" $register_mean [llength $register_arrivals]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {[AB]_CLK} $pin_name]} {
      continue
    }
    set sram_pin [get_pins "[$inst getName]/$pin_name"]
    set before [get_property $sram_pin arrival_max_rise]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      set iterm [[$driver getInst] findITerm CLK]
      set net [$iterm getNet]
    }
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input_net [[[$driver getInst] findITerm A] getNet]
      # A net already at the kit's fanout limit of 8 takes no more pins
      set loads 0
      foreach load [$input_net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        break
      }
      set net $input_net
      set reached [get_property [get_pins "[[$driver getInst] getName]/A"] arrival_max_rise]
      if {$reached <= $register_mean - $sram_lead} {
        break
      }
    }
    if {$net ne [$iterm getNet]} {
      dict lappend taps $net $iterm
    }
    puts [format "%s/%s: clock at %.3f ns, to be taken from %s" [$inst getName] $pin_name $before [$net getName]]
  }
}

# A tapped trunk net drives its SRAM pins through one buffer beside the net's driver. Hung on the
# trunk directly, the pins and their long wires slowed every register below that net: in run
# place_5 they added 32 ps to the registers' 5th to 95th percentile.
set tap_index 0
dict for {net iterms} $taps {
  set name "sram_clock_tap$tap_index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $iterms] SRAM clock pins from [$net getName]"
  incr tap_index
}
global_connect
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ *_CLK"] {
      puts [format "%s: clock at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now
# that the tree exists, before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(IPM_SDC)
estimate_parasitics -placement

# CLOCK GATE ENABLES
# The flow's timing repair leaves the paths to a clock gate's enable as they are. In run signoff_1
# a one-drive gate sent a frame control gate's enable over a long wire in 1.1 ns and missed by
# 0.42 ns. Each gate whose enable comes from logic gets a strong buffer beside that logic, which
# then drives only the buffer.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm GATE] getNet]
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[$inst getName]_enable_buffer"]
  set buffered_net [odb::dbNet_create $block "[$inst getName]_enable"]
  foreach iterm [$enable_net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: enable from [[$driver getInst] getName] buffered"
}
global_connect
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
