# =============================================================================
# eco_route.tcl : detailed route of the ECO nets in their window
# =============================================================================
set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_WINDOW_DB)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_LAYERS)

set report_dir [file dirname $::env(OUT_DB)]/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Pin access and the first sweep
# -----------------------------------------------------------------------------
# Pin access covers only instances with a pin on a routed net, since every
# other net of the window is special. The router is stepped by hand, because
# its stock schedule rips up every net of a tile in its 17th and 25th
# iterations. One incremental sweep routes the bare nets and leaves the rest.
set start [clock seconds]
detailed_route -single_step_dr -output_drc $report_dir/eco_route.drc -verbose 1
puts "ECO-ROUTE pin access and preparation took [expr {[clock seconds] - $start}] s"

# size offset maze_iterations drc_cost marker_cost fixed_cost decay ripup follow_guides
drt::step_dr 7 0 3 8 0 8 0.95 3 1
puts "ECO-ROUTE sweep: [drt::detailed_route_num_drvs] router violations"

# -----------------------------------------------------------------------------
# Repair at markers
# -----------------------------------------------------------------------------
# Marker steps rip up only the nets at a marker. Untouched nets in the window
# may move there, and the comparison that follows counts them.
for {set step 0} {$step < $::env(ECO_ROUTE_STEPS) && [drt::detailed_route_num_drvs] > 0} {incr step} {
  drt::step_dr 7 [expr {-($step % 7)}] 8 8 32 16 0.95 0 0
  puts "ECO-ROUTE step [expr {$step + 1}]: [drt::detailed_route_num_drvs] router violations"
}
set violations [drt::detailed_route_num_drvs]
drt::step_end
puts "ECO-ROUTE routing took [expr {[clock seconds] - $start}] s, router violations: $violations"
# A pass that leaves markers is written too: the next pass routes the nets
# at them again, and the stage fails if the last pass leaves any.
if {$violations} { puts "ECO-ROUTE router violations remain in the window" }

write_db $::env(ECO_ROUTED_DB)
