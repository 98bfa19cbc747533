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

# The checker works in tiles of 7 gcells, and a bare check reports false
# markers along their edges, which sign-off leaves out. In run 013, all 422
# markers of a bare check of the routed block lay within 0.039 um of the lines
# 3.5 gcells off the gcell grid, every 7 gcells in x and y, and none elsewhere.
# Markers within 0.04 um of those lines are counted and reported but not
# routed again, so a real marker there is left to sign-off.
set gcell_grid [$block getGCellGrid]
set dbu        [$block getDbUnitsPerMicron]
set grid_x     [$gcell_grid getGridX]
set grid_y     [$gcell_grid getGridY]
set gcell_x    [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
set gcell_y    [expr {double([lindex $grid_y 1] - [lindex $grid_y 0]) / $dbu}]
set tile_x     [list [expr {[lindex $grid_x 0] / double($dbu) + 3.5 * $gcell_x}] [expr {7 * $gcell_x}]]
set tile_y     [list [expr {[lindex $grid_y 0] / double($dbu) + 3.5 * $gcell_y}] [expr {7 * $gcell_y}]]

proc near_tile_edge {low high tile} {
  lassign $tile origin pitch
  set index [expr {round((($low + $high) / 2.0 - $origin) / $pitch)}]
  foreach k [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set line [expr {$origin + $k * $pitch}]
    if {$line >= $low - 0.04 && $line <= $high + 0.04} { return 1 }
  }
  return 0
}

proc away_from_tile_edges {markers} {
  set kept {}
  foreach marker $markers {
    lassign [lindex $marker 2] x1 y1 x2 y2
    if {[near_tile_edge $x1 $x2 $::tile_x] || [near_tile_edge $y1 $y2 $::tile_y]} continue
    lappend kept $marker
  }
  return $kept
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set all_markers [check_block $report_dir/drc_guard.drc]
set markers     [away_from_tile_edges $all_markers]
puts "DRC markers: [llength $all_markers], [expr {[llength $all_markers] - [llength $markers]}] at the checker's tile edges"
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
set all_markers [check_block $report_dir/drc_guard_after.drc]
set markers     [away_from_tile_edges $all_markers]
puts "DRC markers after repair: [llength $markers], and [expr {[llength $all_markers] - [llength $markers]}] at the checker's tile edges"
print_markers $markers
if {[llength $markers]} { error "DRC markers remain after repair" }

odb::dbMarkerCategory_destroy [$block findMarkerCategory DRC]
write_db $::env(OUT_DB)
