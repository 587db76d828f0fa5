# SYSTEM OBSTRUCTIONS
# The notched outline leaves obstructions that the database reserves for itself, and the final
# report's sweep of routing obstructions stops on them (ODB-1111). They are skipped here.
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
proc ::odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb::dbObstruction_destroy_any $obstruction
  }
}
