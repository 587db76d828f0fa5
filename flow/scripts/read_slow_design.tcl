# DESIGN AT THE SLOW CORNER
# Shared by the standalone timing scripts: the database in IPM_ODB, the slow libraries and the
# functional mode as sign-off reads it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_db $::env(IPM_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/test_off.sdc

# PARASITICS
# Extracted from IPM_SPEF where it is given, else estimated from placement with the flow's slow
# corner wires. This session has one corner, so the file's corner option is dropped.
set slow_wires [file join [file dirname [info script]] layer_rc.tcl]

proc set_slow_wires {} {
  set file [open $::slow_wires]
  foreach line [split [read $file] "\n"] {
    if {[string match "*-corner slow *" $line]} {
      eval [string map {"-corner slow " ""} $line]
    }
  }
  close $file
}

proc read_slow_parasitics {} {
  if {[info exists ::env(IPM_SPEF)]} {
    read_spef $::env(IPM_SPEF)
  } else {
    set_slow_wires
    estimate_parasitics -placement
  }
}
