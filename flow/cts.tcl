# =============================================================================
# cts.tcl : clock roots, clock trees and SRAM clock pins
# =============================================================================
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_LAYERS)

# The platform's clock wire model is 51 ohm/um. The trees are routed on M5 to
# M7, so they are estimated with M5, which has 19.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Domain registers
# -----------------------------------------------------------------------------
# Sinks of a clock net, found through the clock gates. A clock gate's own pin
# is not a sink, the registers behind it are.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# -----------------------------------------------------------------------------
# Clock roots at their register centroids
# -----------------------------------------------------------------------------
# Each root's cells move as a group by the offset between their own centroid
# and that of the registers they drive. Legalization follows.
proc move_root {prefix net_name} {
  set block [ord::get_db_block]
  set sinks [clock_sinks [$block findNet $net_name]]
  lassign [centroid $sinks] sink_x sink_y

  set cells {}
  set root_x 0.0
  set root_y 0.0
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]]} continue
    lappend cells $inst
    lassign [$inst getLocation] x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
  }
  set dx [expr {round($sink_x - $root_x / [llength $cells])}]
  set dy [expr {round($sink_y - $root_y / [llength $cells])}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus PLACED
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "CTS root %-12s %3d cells to (%.1f, %.1f) um, %d registers" $prefix [llength $cells] \
    [expr {$sink_x / $units}] [expr {$sink_y / $units}] [llength $sinks]]
}

# Release 1.2's spare stage moves the roots the same way before it places the
# controllers' spares, and sets CTS_ROOTS_PLACED, so that they stay there.
if {![info exists ::env(CTS_ROOTS_PLACED)] || $::env(CTS_ROOTS_PLACED) eq ""} {
  move_root u_core_ctrl clk_core
  move_root u_adc_ctrl  clk_adc
  move_root u_ring_mux  clk_ring
}

# -----------------------------------------------------------------------------
# Clock gate and switch cells
# -----------------------------------------------------------------------------
# The RTL instantiates RVT clock gates and OR switches. Every clock gate and
# the three root switches take the SLVT cells set in the flow. The root cells
# alone took 39 ps off the core tree's insertion delay at SS. The three roots
# stay alike.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set root_master [$db findMaster $::env(CTS_ROOT_SWITCH)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
foreach name {u_core_ctrl.occ_clk_or u_adc_ctrl.occ_clk_or u_ring_mux.u_or} {
  [$block findInst $name] swapMaster $root_master
}

# -----------------------------------------------------------------------------
# Large unit clock gates split by region
# -----------------------------------------------------------------------------
# A unit gate with more registers than CTS_GATE_SINKS is copied, and its
# registers are shared out among the copies by halving their region along its
# longer side. Each copy stands at the centroid of its own registers, so its
# subtree is shallow and starts near them. Four copies of each transform gate
# took the core tree from 438 to 421 ps of insertion delay and from 77 to 65 ps
# of skew at SS.
proc split_pins {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points {}
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach iterm $iterms {
    lassign [centroid [list $iterm]] x y
    lappend points [list $x $y $iterm]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_pins [lrange $sorted $half end] $limit]]
}

set limit $::env(CTS_GATE_SINKS)
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $limit} continue

  set copies [expr {int(ceil([llength $loads] / double($limit)))}]
  set parts [split_pins $loads [expr {int(ceil([llength $loads] / double($copies)))}]]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set net  [odb::dbNet_create $block "[$output getName]_$index"]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centroid $part] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    puts [format "CTS gate %s copy %d: %d registers at (%.1f, %.1f) um" [$gate getName] $index \
      [llength $part] [expr {$x / $units}] [expr {$y / $units}]]
    incr index
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock pins off the trees
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their pins are joined to the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "CTS SRAM clock pins disconnected: [llength $sram_pins]"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# Non-default rules go on after repair, which can stop on them (ODB-0445).
# Leaf clusters of 12 sinks took the core tree from 94 to 82 ps of skew and
# 17 ps off its insertion delay, against the default clusters. Clusters 20 um
# across instead of 30 took a further 10 ps of skew off, because the wider
# ones left single registers at the end of long leaf wires.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each pin joins the leaf net that drives the register nearest to it, within
# the tree of the net that it had before and ahead of any clock gate, since a
# gated leaf would stop the SRAM's clock with another unit's enable. The tree
# builder's dummy loads (CKINV) are no registers.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set registers {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match CKINV* $master] || [string match ICG* $master]} continue
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend registers $inst
      }
    }
    if {[llength $registers]} { lappend leaves [list $current $registers] }
  }
  return $leaves
}

foreach entry $sram_pins {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [$block findNet $net_name]
  set best_distance inf
  foreach leaf [leaf_nets $best] {
    lassign $leaf net registers
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  $iterm connect $best
  puts "CTS SRAM [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Skew trim in the fast domains
# -----------------------------------------------------------------------------
# The tree builder balances the mean arrival of each subtree, so a gated
# subtree, or a leaf, can sit well ahead of its domain's latest register. Each
# clock gate, and then each leaf buffer, whose earliest sink is more than
# CTS_TRIM_SKEW ahead of the domain's latest sink takes the LVT, then the RVT
# cell of its size, unless a sink below it then becomes the latest. The
# footprint stays, so no cell moves. Parasitics are estimated again after each
# step, because a swapped cell's nets lose theirs.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
  }
  return $times
}

# Clock gates and leaf buffers below a root pin, each with the sinks below it.
# The tree builder's dummy loads (CKINV) drive nothing.
proc tree_cells {root_pin} {
  set gates  [dict create]
  set leaves [dict create]
  set nets [list [list [get_nets -of_objects [get_pins $root_pin]] {}]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net owners
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set leaf [string match BUF* [get_property $driver ref_name]]
    set sinks {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match CKINV* $master]} continue
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set leaf 0
        set chain $owners
        if {[string match ICG* $master]} { lappend chain [get_full_name $cell] }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} { lappend nets [list $next $chain] }
        }
      } else {
        lappend sinks $load
        foreach owner $owners { dict lappend gates $owner $load }
      }
    }
    if {$leaf && [llength $sinks]} { dict set leaves [get_full_name $driver] $sinks }
  }
  return [list $gates $leaves]
}

set trim_skew $::env(CTS_TRIM_SKEW)
set domains {}
foreach root {u_core_ctrl u_adc_ctrl} {
  lassign [tree_cells $root.occ_clk_or/Y] gates leaves
  set times {}
  dict for {buffer sinks} $leaves { lappend times {*}[arrivals $sinks] }
  lappend domains [list $root $gates $leaves [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set slowed [dict create]
foreach kind {gates leaves} {
  foreach {from to} {SL L L R} {
    set stepped {}
    foreach domain $domains {
      lassign $domain root gates leaves earliest latest
      dict for {cell sinks} [set $kind] {
        if {![regexp "^(.*_ASAP7_75t_)$from\$" [get_property [get_cells $cell] ref_name] -> size]} continue
        if {[tcl::mathfunc::min {*}[arrivals $sinks]] >= $latest - $trim_skew} continue
        lappend stepped $cell $size $sinks $latest
      }
    }
    foreach {cell size sinks latest} $stepped { replace_cell [get_cells $cell] $size$to }
    estimate_parasitics -placement

    set late {}
    foreach {cell size sinks latest} $stepped {
      if {[tcl::mathfunc::max {*}[arrivals $sinks]] > $latest} {
        lappend late $cell $size
      } else {
        dict set slowed $cell $to
      }
    }
    foreach {cell size} $late { replace_cell [get_cells $cell] $size$from }
    if {[llength $late]} { estimate_parasitics -placement }
  }
}

foreach domain $domains {
  lassign $domain root gates leaves earliest latest
  set times {}
  dict for {buffer sinks} $leaves { lappend times {*}[arrivals $sinks] }
  set gate_count 0
  foreach cell [dict keys $gates] { if {[dict exists $slowed $cell]} { incr gate_count } }
  set leaf_count 0
  foreach cell [dict keys $leaves] { if {[dict exists $slowed $cell]} { incr leaf_count } }
  puts [format "CTS trim %s: %d of %d gates and %d of %d leaf buffers slowed, sinks %.1f to %.1f ps, before %.1f to %.1f ps" \
    $root $gate_count [dict size $gates] $leaf_count [dict size $leaves] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $earliest $latest]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUT_DB)
