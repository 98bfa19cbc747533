# =============================================================================
# eco.tcl : mode-by-mode timing repair on the routed block
# =============================================================================
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/liberty.tcl

set step $::env(ECO_STEP)

# -----------------------------------------------------------------------------
# Routed database
# -----------------------------------------------------------------------------
# Every step is a session of its own, which holds one mode. A second mode read
# into a session gets no corners, and after sta::clear_sta the port budget
# procedure refuses every port that had a budget before.
define_corners ss ff
set removed 0
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib -corner ss] }
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib -corner ff] }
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
  estimate_parasitics -placement
  if {$spef eq ""} return
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

proc report_mode {mode when} {
  foreach corner {ss ff} {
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

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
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
  }

  repair {
    set mode $::env(ECO_MODE)
    set_dont_use $::env(DONT_USE)

    # Filler cells would hold new cells out of their rows. They are placed
    # again once the routing is restored.
    remove_fillers
    read_parasitics $::env(ECO_SPEF)
    mode_sdc $mode
    report_mode $mode "before repair"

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
    repair_design

    # ---- hold at both corners, setup at SS ------------------------------------
    # Hold buffers must leave the mode's setup slack above SETUP_MARGIN. A hold
    # repair can stop with endpoints left (RSZ-0064), so it runs twice. Setup
    # repair keeps its buffers, because the hold buffers of the test modes look
    # redundant in the functional mode.
    foreach pass {1 2} {
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    }
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
        -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal
    }

    # ---- legalize the new and resized cells only ------------------------------
    set inserted 0
    set resized  0
    set movable [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        incr inserted
        dict set movable $name 1
      } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        dict set movable $name 1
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
    puts [format "ECO %s cells: %d inserted, %d resized, %d others moved, %d nets changed, %d wires removed" \
      $mode $inserted $resized $moved [dict size $changed] $unwired]
    write_db $::env(OUT_DB)
  }

  route {
    if {$::env(ECO_PARASITICS) eq "placement"} {
      puts "ECO routing not restored: the input has placement estimates and no wires"
      write_db $::env(OUT_DB)
    } else {
      restore_routing $block
    }
  }

  default {
    error "ECO_STEP must be extract, report, repair or route, not $step"
  }
}
