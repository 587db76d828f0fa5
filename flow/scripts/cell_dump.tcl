read_db $::env(IPM_ODB)
set out [open $::env(IPM_CELL_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName]\t[$master getName]\t[expr {[$master getWidth] * [$master getHeight] / 1e6}]"
}
close $out
