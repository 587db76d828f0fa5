# FLAT NETLIST
# Links a synthesized netlist as the floorplan does and writes it flat, so that its names are those
# of the databases.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHANGE_SYNTH)
link_design $::env(DESIGN_NAME)
write_verilog $::env(CHANGE_FLAT)
