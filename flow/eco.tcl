# =============================================================================
# eco.tcl : mode-by-mode timing repair
# =============================================================================
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/liberty.tcl

set step $::env(ECO_STEP)

# -----------------------------------------------------------------------------
# Database at every corner
# -----------------------------------------------------------------------------
# Every step is a session of its own, which holds one mode. A second mode read
# into a session gets no corners, and after sta::clear_sta the port budget
# procedure refuses every port that had a budget before. Hold is repaired at
# TT too, since sign-off judges it there.
set corners {ss tt ff}
define_corners {*}$corners
set removed 0
foreach corner $corners {
  foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    incr removed [read_liberty_ungated $lib -corner $corner]
  }
}
if {!$removed} { error "no clock gate arc condition found in the Liberty files" }
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_LAYERS)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
# Nets whose wires an earlier step removed are not in the SPEF and keep their
# placement estimate.
proc read_parasitics {spef} {
  set_wire_rc -clock -layer M5
  if {$::env(ECO_PARASITICS) eq "global"} {
    estimate_parasitics -global_routing
    return
  }
  estimate_parasitics -placement
  if {$spef eq ""} return
  foreach corner $::corners { read_spef -corner $corner $spef }
}

proc report_mode {mode when} {
  foreach corner $::corners {
    puts [format "ECO %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps (%s)" \
      $mode [string toupper $corner] \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min] $when]
  }
  # sta::max_fanout_violation_count crashes in this OpenROAD (CheckFanouts), and
  # the platform sets no fanout limit.
  puts [format "ECO %s: %d slew and %d capacitance violations (%s)" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $when]
}

proc mode_meets_margins {} {
  foreach corner $::corners {
    if {[worst_slack -scene $corner -max] < $::env(ECO_SETUP_MARGIN)} { return 0 }
    if {[worst_slack -scene $corner -min] < $::env(ECO_HOLD_MARGIN)} { return 0 }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# ---- threshold voltage swaps -------------------------------------------------
# The kit's R, L and SL cells of one size share their outline and pins, so a
# swap keeps every wire. A swap is taken only where both masters' pins match.
set vt_order {R L SL}
set vt_pairs [dict create]

proc vt_variant {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  set name $stem[lindex $::vt_order $index]
  if {[dict exists $::vt_pairs $master,$name]} { return [dict get $::vt_pairs $master,$name] }

  set result $name
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} { set result "" }
  }
  set db   [ord::get_db]
  set from [$db findMaster $master]
  set to   [$db findMaster $name]
  if {$to eq "NULL" || [$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    set result ""
  } elseif {$result ne ""} {
    foreach mterm [$from getMTerms] {
      set other [$to findMTerm [$mterm getName]]
      if {$other eq "NULL"} { set result ""; break }
      set box [$mterm getBBox]
      set other_box [$other getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne \
          [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
        set result ""
        break
      }
    }
  }
  dict set ::vt_pairs $master,$name $result
  return $result
}

# Combinational cells that drive a pin of the path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name $cell]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} [get_property $cell ref_name]]} continue
    lappend cells $name
  }
  return $cells
}

# Every corner's library holds the cell, and any one of them names the master.
proc swap_cell {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# The cells of every path are collected before the first swap, since a swap
# leaves the paths already found stale.
proc failing_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach name [path_cells $path] { dict set cells $name 1 }
  }
  return [dict keys $cells]
}

proc output_slack {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  return [get_property [lindex $pins 0] slack_max]
}

# Setup at SS: every cell on a failing path goes one step faster, for a few
# rounds.
proc swap_for_setup {margin} {
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]
    set before $swaps
    foreach name [failing_cells $paths] {
      set faster [vt_variant [get_property [get_cells $name] ref_name] 1]
      if {$faster eq ""} continue
      swap_cell $name $faster
      incr swaps
    }
    if {$swaps == $before} break
  }
  return $swaps
}

# Hold: a cell on a failing path goes one step slower where its setup slack is
# at least room ps above the margin. Swaps that leave the setup slack through
# the cell under the margin are taken back.
proc swap_for_hold {hold_margin setup_margin room} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set chosen [dict create]
  foreach name [failing_cells $paths] {
    set master [get_property [get_cells $name] ref_name]
    set slower [vt_variant $master -1]
    if {$slower eq "" || [output_slack $name] < $setup_margin + $room} continue
    dict set chosen $name $master
  }
  dict for {name master} $chosen { swap_cell $name [vt_variant $master -1] }

  set kept 0
  dict for {name master} $chosen {
    if {[output_slack $name] < $setup_margin} {
      swap_cell $name $master
    } else {
      incr kept
    }
  }
  return $kept
}

proc mode_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/fde_$mode.sdc
}

# The repair steps ran in sessions of their own and removed the wires of every
# net they changed. The incremental router takes up only nets whose pins
# change while it runs, so each net without wires is started one pin short
# and gets that pin back before the router ends.
proc restore_routing {block} {
  # ---- global route of the changed nets --------------------------------------
  foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    if {![llength $iterms]} { error "ECO: net [$net getName] has no instance pin to hold off" }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    lappend held $iterm $net
  }

  puts "ECO nets to route: [expr {[llength $held] / 2}]"
  if {[llength $held]} {
    global_route -start_incremental
    foreach {iterm net} $held { $iterm connect $net }
    global_route -end_incremental -verbose

    # ---- detailed route --------------------------------------------------------
    set report_dir [file dirname $::env(OUT_DB)]/reports
    file mkdir $report_dir
    detailed_route -output_drc $report_dir/eco_droute.drc -verbose 1
    puts "ECO router violations: [drt::detailed_route_num_drvs]"
    check_antennas
  }

  # ---- fill --------------------------------------------------------------------
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(OUT_DB)
}

# The incremental global route's end. Where ECO_OVERFLOW_LIMIT is set (release
# 1.2's global route repair), the route may end with a small overflow for the
# detailed router to clear (design plan, section on the global route repair):
# the overflow is summed over the signal layers' global routing cells from the
# grid that the router leaves in the database, each overflowing cell is listed
# with its layer and box beside the output database, and more than the limit
# fails.
proc end_incremental_route {} {
  if {![info exists ::env(ECO_OVERFLOW_LIMIT)] || $::env(ECO_OVERFLOW_LIMIT) eq ""} {
    global_route -end_incremental -verbose
    return
  }
  global_route -end_incremental -verbose -allow_congestion
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "ECO overflow: the block has no global routing grid" }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {![llength $xs] || ![llength $ys]} { error "ECO overflow: the global routing grid is empty" }
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set units [$block getDbUnitsPerMicron]
  lassign [split $::env(SIGNAL_LAYERS) -] first_name last_name
  set first [[$tech findLayer $first_name] getRoutingLevel]
  set last  [[$tech findLayer $last_name] getRoutingLevel]
  set total 0
  set lines {}
  for {set level $first} {$level <= $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set over [expr {int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        if {$over <= 0} continue
        incr total $over
        lappend lines [format "%s %.3f %.3f %.3f %.3f %d" [$layer getName] \
          [expr {[lindex $xs $i] / double($units)}] [expr {[lindex $ys $j] / double($units)}] \
          [expr {[lindex $xs [expr {$i + 1}]] / double($units)}] [expr {[lindex $ys [expr {$j + 1}]] / double($units)}] $over]
      }
    }
  }
  set handle [open [file rootname $::env(OUT_DB)]_overflow.txt w]
  puts $handle "# layer x0 y0 x1 y1 (um) overflow, one global routing cell a line"
  foreach line $lines { puts $handle $line }
  close $handle
  puts "ECO overflow: $total in [llength $lines] global routing cells, limit $::env(ECO_OVERFLOW_LIMIT)"
  foreach line $lines { puts "ECO overflow cell: $line" }
  if {$total > $::env(ECO_OVERFLOW_LIMIT)} {
    error "ECO overflow $total above the limit of $::env(ECO_OVERFLOW_LIMIT)"
  }
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# Extraction is as in the final stage. It drops the router's patches, so it
# has a session of its own that writes no database.
switch $step {

  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  }

  report {
    read_parasitics $::env(ECO_SPEF)
    mode_sdc $::env(ECO_MODE)
    report_mode $::env(ECO_MODE) $::env(ECO_WHEN)
    puts "ECO $::env(ECO_MODE): [expr {[mode_meets_margins] ? {meets its margins} : {needs repair}}] ($::env(ECO_WHEN))"
  }

  repair {
    set mode $::env(ECO_MODE)
    set_dont_use $::env(DONT_USE)

    # Filler cells would hold new cells out of their rows. They are placed
    # again once the routing is restored. On the global route, the router
    # follows every change from here and routes the changed nets at the end.
    remove_fillers
    if {$::env(ECO_PARASITICS) eq "global"} {
      foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layers $adjustment
      }
      global_route -start_incremental
    }
    read_parasitics $::env(ECO_SPEF)
    mode_sdc $mode
    report_mode $mode "before repair"

    # The scan_in ports' budgets count from the scan_clk tree's arrival, so
    # their hold paths into the chain heads in capture lose more than the rest
    # once routed (run 012: 12 to 28 ps at FF against the global route
    # estimate). Those paths get a margin of their own, in this session only,
    # on top of the constraints' 8 ps.
    if {$mode eq "capture" && $::env(ECO_PORT_HOLD_MARGIN) > 0} {
      set_clock_uncertainty -hold [expr {8.0 + $::env(ECO_PORT_HOLD_MARGIN)}] \
        -from [get_clocks scan_clk] -to [get_clocks {core_clk adc_clk}]
    }

    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }

    # ---- slew, capacitance and fanout ------------------------------------------
    # The design rules come first, since their buffers change the delays that
    # the timing repair works from. Nothing repairs them after the tree stage
    # otherwise, and routed wires are longer than the placement estimates.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

    # ---- threshold voltage swaps on the routed block ---------------------------
    # Swaps keep the routing, so they come ahead of sizing and buffers.
    set setup_swaps 0
    set hold_swaps  0
    if {$::env(ECO_PARASITICS) eq "extracted"} {
      set setup_swaps [swap_for_setup $::env(ECO_SETUP_MARGIN)]
      set hold_swaps  [swap_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 50.0]
      puts "ECO $mode swaps: $setup_swaps faster for setup, $hold_swaps slower for hold"
      report_mode $mode "after swaps"
    }

    # ---- hold at every corner, setup at SS -------------------------------------
    # Hold buffers must leave the mode's setup slack above its margin. A hold
    # repair can stop with endpoints left (RSZ-0064), so it runs twice. Setup
    # repair keeps its buffers, because the hold buffers of the test modes look
    # redundant in the functional mode.
    foreach pass {1 2} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
        -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal

      # Setup repair's threshold voltage swaps also speed up short paths, and
      # took release 1.0's hold margin at FF from 12.0 to 5.6 ps on the
      # global route. Where ECO_HOLD_AFTER_SETUP is set, hold is repaired once
      # more behind them.
      if {[info exists ::env(ECO_HOLD_AFTER_SETUP)] && $::env(ECO_HOLD_AFTER_SETUP) ne ""} {
        report_mode $mode "after setup repair"
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
      }
    }

    # ---- legalize the new and resized cells only ------------------------------
    # A threshold voltage swap keeps its place and wires.
    set inserted 0
    set resized  0
    set swapped  0
    set movable [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $cells $name]} {
        incr inserted
        dict set movable $name 1
      } elseif {[set old [lindex [dict get $cells $name] 0]] ne $master} {
        if {[vt_variant $old 1] eq $master || [vt_variant $old -1] eq $master || \
            [vt_variant $old 2] eq $master || [vt_variant $old -2] eq $master} {
          incr swapped
        } else {
          incr resized
          dict set movable $name 1
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
    if {$::env(ECO_PARASITICS) eq "global"} { end_incremental_route }

    # ---- nets whose pins changed or moved lose their wires ---------------------
    set changed {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set changed $name 1 }
    }
    foreach name [dict keys $movable] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
      }
    }
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $movable $name] || ![dict exists $cells $name]} continue
      if {[lrange [dict get $cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
      }
    }
    set unwired 0
    foreach name [dict keys $changed] {
      set net [$block findNet $name]
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
      }
    }

    report_mode $mode "after repair"
    puts [format "ECO %s cells: %d inserted, %d resized, %d swapped, %d others moved, %d nets changed, %d wires removed" \
      $mode $inserted $resized $swapped $moved [dict size $changed] $unwired]
    write_db $::env(OUT_DB)
  }

  route {
    restore_routing $block
  }

  default {
    error "ECO_STEP must be extract, report, repair or route, not $step"
  }
}
