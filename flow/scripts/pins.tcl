source $::env(IPM_FLOORPLAN)
array set zones $floorplan_zones

# PORT GROUPS
proc port_bits {patterns} {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
  }
  return $names
}

set south [port_bits {view_t* axi_ar* clk rst_n axi_r* scan_en test_mode scan_in* scan_out*}]
set west [port_bits {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hclk hresetn ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

set order_file [open $::env(IPM_EDGE_PIN_ORDER)]
set edge {}
foreach line [split [read $order_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend edge [string trim $line]
  }
}
close $order_file

# Every port has exactly one place, and the edge stream's order file names exactly its ports.
set placed [concat $south $west $edge]
set all_ports [port_bits *]
foreach port $all_ports {
  if {[llength [lsearch -all -exact $placed $port]] != 1} {
    utl::error FLW 902 "port $port is in [llength [lsearch -all -exact $placed $port]] pin groups"
  }
}
if {[lsort [port_bits edge_*]] ne [lsort $edge]} {
  utl::error FLW 903 "the edge pin order file does not list exactly the edge_* ports"
}
if {[llength $placed] != [llength $all_ports]} {
  utl::error FLW 904 "pin groups name ports that the design lacks"
}

# SOUTH AND WEST EDGES
# Pins are spread evenly over their zone, in group order.
foreach {side names} [list south $south west $west] {
  lassign $zones($side) layer line from to
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    if {$side eq "south"} {
      set location [list $along $line]
    } else {
      set location [list $line $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# NOTCH EDGES
# The edge stream follows the inner edges of the notch in the processor's order, from
# the north end of the west-facing edge, centred on the inner corner. These edges are
# not on the die's bounding box, so each pin is set just inside the die by hand.
lassign $zones(notch_west) west_layer notch_x
lassign $zones(notch_south) south_layer notch_y
set pin_length 0.72
set pin_width 0.2
set count [llength $edge]
set index 0
foreach name $edge {
  set distance [expr {($index - $count / 2 + 0.5) * $floorplan_edge_pin_pitch}]
  if {$distance < 0} {
    set location [list [expr {$notch_x - $pin_length / 2}] [expr {$notch_y - $distance}]]
    place_pin -pin_name $name -layer $west_layer -location $location -pin_size [list $pin_length $pin_width]
  } else {
    set location [list [expr {$notch_x + $distance}] [expr {$notch_y - $pin_length / 2}]]
    place_pin -pin_name $name -layer $south_layer -location $location -pin_size [list $pin_width $pin_length]
  }
  incr index
}
