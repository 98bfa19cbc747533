# =============================================================================
# make_unwired.tcl : routed block with the wires of listed nets removed
# =============================================================================
# The nets stand for those that a repair session has changed and that the
# next extraction leaves out. They lie on the worst hold paths at FF of the
# release block: one in the core domain, one in the adc domain and a ring input.
read_db $::env(IN_DB)
set block [ord::get_db_block]

set channel [open [file dirname [info script]]/unwired_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "case: net $name not found" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "case: net $name has no wire" }
  odb::dbWire_destroy $wire
}
puts "case: wires of [llength $names] nets removed"
write_db $::env(OUT_DB)
