source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# TIMING MODEL
report_worst_slack -max
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name hakea_ipm $::env(HANDOFF_LIBERTY)
