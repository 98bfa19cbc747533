# =============================================================================
# eco_timing.tcl : timing and repair of a routed ECO block
# =============================================================================
set started [clock seconds]
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/liberty.tcl

set step    $::env(ECO_STEP)
set corners {ss tt ff}

proc session_minutes {what} {
  puts [format "ECO %s session: %.1f min" $what [expr {([clock seconds] - $::started) / 60.0}]]
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# As in the final stage, from the database alone. Extraction drops the
# router's patches from the database in memory, so this session writes only
# the SPEF.
if {$step eq "extract"} {
  read_db $::env(IN_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  session_minutes extract
  exit
}

# -----------------------------------------------------------------------------
# Database at every corner
# -----------------------------------------------------------------------------
# Each session holds one mode, for the reasons given in flow/eco.tcl.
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
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set mode  $::env(ECO_MODE)

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc routable {net} {
  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# ---- parasitics ---------------------------------------------------------------
# estimate_parasitics is never run. It sets the resizer's parasitics source,
# and the resizer then estimates again, over the extraction, every net that a
# swap or resize touches and every net that repair_design finds without a
# reduced model. read_spef also gives each corner parasitics of its own, so
# estimates made before it are dropped. Each net that has no extraction gets
# a placement estimate of its own instead, after the SPEF and after every step
# that changes nets, and the delays are then found again from scratch.
proc estimate_nets {nets when} {
  foreach net $nets { est::estimate_parasitic_net $net }
  if {[llength $nets]} { sta::delays_invalid }
  puts "ECO $::mode parasitics: [llength $nets] nets without extraction estimated ($when)"
}

proc find_nets {names} {
  set nets {}
  foreach name $names { lappend nets [sta::find_net $name] }
  return $nets
}

# The estimator finds its block only in estimate_parasitics or in a resizer
# command, and est::estimate_parasitic_net crashes without it. A clock net
# repair before any constraint is read has no clock to repair and sets it up.
# repair_timing is no use here: on a routed block it sets the parasitics
# source to the stored guides, and repair_design then stops on RSZ-0074.
proc read_parasitics {spef} {
  foreach corner $::corners { read_spef -corner $corner $spef }
  set cells [llength [$::block getInsts]]
  repair_clock_nets
  if {[llength [$::block getInsts]] != $cells} { error "ECO: the clock net repair changed the block" }
  estimate_nets [unextracted_nets] "not in the SPEF"
}

# Nets that the SPEF misses, or reaches only in part, since the wires of a net
# that a gate change gave new pins can end short of them
proc unextracted_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {![llength $pin]} { error "ECO: unannotated driver $name not found" }
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq "" || $net eq "NULL" || [dict exists $names [get_full_name $net]]} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      dict set names [get_full_name $net] $net
    }
  }
  return [dict values $names]
}

# Nets that are new, or whose pins changed, since the parasitics were last
# read or estimated
proc estimate_changed {when} {
  set names {}
  foreach net [$::block getNets] {
    if {![routable $net]} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $::timed $name] || [dict get $::timed $name] ne $pins} {
      lappend names $name
      dict set ::timed $name $pins
    }
  }
  estimate_nets [find_nets $names] $when
}

# ---- figures ------------------------------------------------------------------
proc report_mode {when} {
  foreach corner $::corners {
    puts [format "ECO %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps (%s)" \
      $::mode [string toupper $corner] \
      [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
      [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min] $when]
  }
  # sta::max_fanout_violation_count crashes in this OpenROAD (CheckFanouts), and
  # the platform sets no fanout limit.
  puts [format "ECO %s: %d slew and %d capacitance violations (%s)" $::mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $when]
}

proc mode_meets_margins {} {
  foreach corner $::corners {
    if {[worst_slack -scene $corner -max] < $::env(ECO_SETUP_MARGIN)} { return 0 }
    if {[worst_slack -scene $corner -min] < $::env(ECO_HOLD_MARGIN)} { return 0 }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# ---- threshold voltage swaps ----------------------------------------------------
# The kit's R, L and SL cells of one size share their outline and pins, so a
# swap keeps every wire and its extraction. A swap is taken only where both
# masters' pins match.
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

proc is_vt_swap {from to} {
  foreach step {-2 -1 1 2} {
    if {[vt_variant $from $step] eq $to} { return 1 }
  }
  return 0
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

proc mode_sdc {} {
  set ::clock_tree_built 1
  read_sdc constraints/fde_$::mode.sdc
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
switch $step {

  report {
    read_parasitics $::env(ECO_SPEF)
    mode_sdc
    report_mode $::env(ECO_WHEN)
    puts "ECO $mode: [expr {[mode_meets_margins] ? {meets its margins} : {needs repair}}] ($::env(ECO_WHEN))"
    session_minutes "$mode report"
  }

  repair {
    set_dont_use $::env(DONT_USE)

    # Filler cells would hold new cells out of their rows. The routing step
    # places them again.
    remove_fillers
    read_parasitics $::env(ECO_SPEF)
    mode_sdc
    report_mode "before repair"

    # Extra hold margin of the scan_in paths into the chain heads in capture,
    # in this session only, on top of the constraints' 8 ps (flow/eco.tcl)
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
      if {[routable $net]} { dict set nets [$net getName] [net_pins $net] }
    }
    set timed $nets

    # ---- slew, capacitance and fanout ------------------------------------------
    # The design rules come first, since their buffers change the delays that
    # the timing repair works from.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    estimate_changed "after repair_design"
    report_mode "after repair_design"

    # ---- threshold voltage swaps -------------------------------------------------
    set setup_swaps [swap_for_setup $::env(ECO_SETUP_MARGIN)]
    set hold_swaps  [swap_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 50.0]
    puts "ECO $mode swaps: $setup_swaps faster for setup, $hold_swaps slower for hold"
    report_mode "after swaps"

    # ---- sizing, then buffers ------------------------------------------------------
    # The kit's Liberty files carry no cell footprints, and its sizes of one
    # cell differ in width, so every resized cell may move and its nets are
    # routed again. Setup is repaired at SS in func only, as in flow/eco.tcl.
    # Hold is repaired at FF and TT with buffers only, twice, since one pass
    # can stop with endpoints left (RSZ-0064). On a block with stored guides,
    # repair_timing sets the resizer's parasitics source, so the nets that its
    # own moves touch are estimated by the resizer from then on.
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
        -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS) \
        -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
      estimate_changed "after sizing"
      report_mode "after sizing"
    }
    foreach pass {1 2} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    estimate_changed "after hold buffers"
    if {$mode eq "func"} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
        -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal
      estimate_changed "after setup buffers"
    }

    # ---- legalize the new and resized cells only ------------------------------
    set inserted 0
    set resized  0
    set swapped  0
    set movable [dict create]
    set changes {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $cells $name]} {
        incr inserted
        dict set movable $name 1
        lappend changes "inserted $name $master"
      } elseif {[set old [lindex [dict get $cells $name] 0]] ne $master} {
        if {[is_vt_swap $old $master]} {
          incr swapped
          lappend changes "swapped $name $old $master"
        } else {
          incr resized
          dict set movable $name 1
          lappend changes "resized $name $old $master"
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

    # ---- nets whose pins changed or moved lose their wires ---------------------
    set changed [dict create]
    foreach net [$block getNets] {
      if {![routable $net]} continue
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set changed $name 1 }
    }
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} continue
      if {[dict exists $movable $name] || \
          [lrange [dict get $cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        if {![dict exists $movable $name]} { incr moved }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [routable $net]} { dict set changed [$net getName] 1 }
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
      lappend changes "net $name"
    }
    estimate_nets [find_nets [dict keys $changed]] "after legalization"

    report_mode "after repair"
    puts [format "ECO %s cells: %d inserted, %d resized, %d swapped, %d others moved, %d nets changed, %d wires removed" \
      $mode $inserted $resized $swapped $moved [dict size $changed] $unwired]
    write_db $::env(OUT_DB)

    # Instances and nets for the incremental router, one a line
    set channel [open $::env(ECO_CHANGES) w]
    puts $channel [join $changes \n]
    close $channel
    session_minutes "$mode repair"
    exit
  }

  default {
    error "ECO_STEP must be extract, report or repair, not $step"
  }
}
