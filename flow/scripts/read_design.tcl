# DESIGN AT ONE CORNER
# Shared by the standalone timing scripts: the database in IPM_ODB, the libraries of the corner in
# IPM_CORNER (slow unless given) and the functional mode as sign-off reads it.
set corner [expr {[info exists ::env(IPM_CORNER)] ? $::env(IPM_CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C
set corner_names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_db $::env(IPM_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/test_off.sdc

# PARASITICS
# Extracted from IPM_SPEF where it is given, else estimated with the flow's wires of the corner,
# from placement or, with IPM_ESTIMATE=-global_routing, from the stored global routes. This session
# has one corner, so the file's corner option is dropped.
set corner_wires [file join [file dirname [info script]] layer_rc.tcl]

proc set_corner_wires {} {
  set file [open $::corner_wires]
  foreach line [split [read $file] "\n"] {
    if {[string match "*-corner $::corner *" $line]} {
      eval [string map [list "-corner $::corner " ""] $line]
    }
  }
  close $file
}

proc read_parasitics {} {
  if {[info exists ::env(IPM_SPEF)]} {
    read_spef $::env(IPM_SPEF)
  } else {
    set_corner_wires
    estimate_parasitics [expr {[info exists ::env(IPM_ESTIMATE)] ? $::env(IPM_ESTIMATE) : "-placement"}]
  }
}
