# SCAN FLOPS
# Flops are swapped for their scan twins here, ahead of the power grid, because
# scan_replace fails on IHP once the grid is built. The chains are stitched later
# onto the scan ports that the RTL already declares.
set_dft_config -max_chains 10 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
scan_replace

# REVISION TIES
# Past the tie repair, the revision's tie cells leave dont_touch until global placement, so that the
# power grid joins their supplies.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_revision* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
