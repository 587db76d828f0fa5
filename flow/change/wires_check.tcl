# WIRE SPLICE CHECK
# Writes every routed net of the base's final database with flow/change/wires.tcl, reads the file back
# over the same nets and compares each wire's entries (opcodes and data) with the base's. Any net that
# differs, and any bad input below that the reader takes without an error, fails the check.
# Environment: CHANGE_ODB (the base's final database), CHANGE_WORK (a folder for the files).
source [file dirname [info script]]/wires.tcl
read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
set work $::env(CHANGE_WORK)

set before [wires_table $block]
set names [dict keys $before]
wires_write $block $names $work/wires_all.txt
wires_read $block $work/wires_all.txt
set differ 0
foreach name $names {
  if {[wires_entries [[$block findNet $name] getWire]] ne [dict get $before $name]} {
    incr differ
    puts "wires_check: $name differs after the round trip"
  }
}
set failed [expr {$differ > 0}]
puts "wires_check: [llength $names] nets written and read back, $differ differ"

# Bad inputs: a net that the database lacks, and an op that the reader does not know.
set net [lindex $names 0]
set bad [dict create \
  missing_net [list [list net no_such_net_in_the_base] [list end]] \
  unknown_op [list [list net $net] [list path Metal2 ROUTED] [list bogus 1 2] [list end]]]
dict for {case lines} $bad {
  set out [open $work/wires_$case.txt w]
  puts $out [join $lines "\n"]
  close $out
  if {[catch {wires_read $block $work/wires_$case.txt} message]} {
    puts "wires_check: bad input $case fails as it should: $message"
  } else {
    puts "wires_check: bad input $case was taken"
    set failed 1
  }
}
if {$failed} {
  puts "wires_check: FAIL"
  exit 1
}
file delete $work/wires_all.txt
puts "wires_check: PASS"
