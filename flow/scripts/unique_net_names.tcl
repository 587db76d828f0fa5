# NET NAMES
# The netlist that sign-off writes from the database cannot hold a net and an instance of one name,
# and its extraction then loses the net's parasitics. Such a net takes the suffix _net.
read_db $::env(IPM_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"
if {$renamed > 0} {
  write_db $::env(IPM_ODB)
}
