# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip, so
# Metal5 straps tie the TopMetal1 straps together across.
# The Metal5 straps run mid-row, clear of the followpin via stacks to TopMetal1.
# Each net has a TopMetal1 strap every 37.8 um, so that both cross the 36 um of rows
# between the accumulator banks; the grid cannot repair a channel through Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins are upright Metal4 stripes, with VDD! only
# in the periphery and VDDARRAY! only over the array; Metal5 straps every 10 um
# cross both parts.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo 5
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 20 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
