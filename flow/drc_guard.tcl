# =============================================================================
# drc_guard.tcl : router's checker on the whole block, repair at markers
# =============================================================================
set_thread_count $::env(NUM_THREADS)
read_db $::env(IN_DB)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_LAYERS)

set block      [ord::get_db_block]
set report_dir [file dirname $::env(OUT_DB)]/reports
file mkdir $report_dir

# The checker's report is the only record of its markers that Tcl can read,
# so every line of it must parse. Each marker is {type layer box sources}.
proc check_block {report} {
  file delete -force $report
  set start [clock seconds]
  drt::check_drc -output_file $report
  if {![file exists $report]} { error "DRC checker wrote no report $report" }
  puts "DRC check took [expr {[clock seconds] - $start}] s"

  set markers {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [string trim $sources]]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "DRC report line not understood: $line"
    }
  }
  close $handle
  return $markers
}

proc print_markers {markers} {
  foreach marker [lrange $markers 0 49] {
    lassign $marker type layer box sources
    puts [format "DRC  %-22s %-4s (%s) %s" $type $layer [join $box " "] $sources]
  }
  if {[llength $markers] > 50} { puts "DRC  ... [expr {[llength $markers] - 50}] more in the report" }
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set markers [check_block $report_dir/drc_guard.drc]
puts "DRC markers: [llength $markers]"
print_markers $markers

if {![llength $markers]} {
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit 0
}

# -----------------------------------------------------------------------------
# Nets at the markers
# -----------------------------------------------------------------------------
# Supply nets, and nets without wires, cannot be routed again, so a marker
# between such shapes and a pin is left for the second check to fail on.
set nets {}
foreach marker $markers {
  foreach source [regexp -all -inline {\S+} [lindex $marker 3]] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets $name $net
  }
}
puts "DRC nets to route again: [dict size $nets]"
if {![dict size $nets]} { error "DRC markers on no routable net" }

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------
# A plain detailed_route sweeps the whole die three times and, with a marker
# left after its 16th iteration, rips up every net. The router is therefore
# stepped by hand. Pin access is skipped, since every instance keeps its
# stored access points and the nets keep their stored guides. One incremental
# sweep routes the bare nets, and then only tiles with markers are routed
# again, at most DRC_REPAIR_STEPS times.
dict for {name net} $nets {
  puts "DRC route again: $name"
  odb::dbWire_destroy [$net getWire]
}

set start [clock seconds]
detailed_route -no_pin_access -single_step_dr -output_drc $report_dir/drc_guard_route.drc -verbose 1

# size offset maze_iterations drc_cost marker_cost fixed_cost decay ripup follow_guides
drt::step_dr 7 0 3 8 0 8 0.95 3 1
for {set step 0} {$step < $::env(DRC_REPAIR_STEPS) && [drt::detailed_route_num_drvs] > 0} {incr step} {
  drt::step_dr 7 [expr {-($step % 7)}] 8 8 32 16 0.95 0 0
}
set violations [drt::detailed_route_num_drvs]
drt::step_end
puts "DRC route took [expr {[clock seconds] - $start}] s, router violations: $violations"
check_antennas

# -----------------------------------------------------------------------------
# Check again
# -----------------------------------------------------------------------------
set markers [check_block $report_dir/drc_guard_after.drc]
puts "DRC markers after repair: [llength $markers]"
print_markers $markers
if {[llength $markers]} { error "DRC markers remain after repair" }

odb::dbMarkerCategory_destroy [$block findMarkerCategory DRC]
write_db $::env(OUT_DB)
