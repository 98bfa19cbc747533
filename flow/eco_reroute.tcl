# =============================================================================
# eco_reroute.tcl : the touched nets routed again in the whole block
# =============================================================================
# The window route holds every untouched net as fixed special shapes, and the
# router does not keep corner-to-corner spacing against them: in run 015 the
# sign-off deck found an M2 and an M3 corner spacing error between a touched
# net and a held one, which the router's checker does not report. Here every
# touched net loses its window wires and is routed again in the whole block,
# where its neighbours are ordinary nets, in the single steps of the routing
# check's repair (drc_guard.tcl), without pin access: every instance keeps its
# stored access points, the new ones those that the splice gave them, and the
# touched nets keep their guides.
#
# IN_DB, OUT_DB, ECO_TOUCHED: the touched nets, one a line.
set_thread_count $::env(NUM_THREADS)
read_db $::env(IN_DB)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_LAYERS)
set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT_DB)]/reports
file mkdir $report_dir

set handle [open $::env(ECO_TOUCHED)]
set count 0
while {[gets $handle name] >= 0} {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the block" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr count
}
close $handle
if {!$count} { error "no touched net in $::env(ECO_TOUCHED)" }
puts "ECO-REROUTE $count touched nets lose their window wires"

set start [clock seconds]
detailed_route -no_pin_access -single_step_dr -output_drc $report_dir/eco_reroute.drc -verbose 1
# size offset maze_iterations drc_cost marker_cost fixed_cost decay ripup follow_guides
drt::step_dr 7 0 3 8 0 8 0.95 3 1
for {set step 0} {$step < $::env(DRC_REPAIR_STEPS) && [drt::detailed_route_num_drvs] > 0} {incr step} {
  drt::step_dr 7 [expr {-($step % 7)}] 8 8 32 16 0.95 0 0
}
set violations [drt::detailed_route_num_drvs]
drt::step_end
# What the router leaves is for the routing check that follows.
puts "ECO-REROUTE route took [expr {[clock seconds] - $start}] s, router violations: $violations"
write_db $::env(OUT_DB)
