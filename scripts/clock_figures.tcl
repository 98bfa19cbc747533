# =============================================================================
# clock_figures.tcl : skew and insertion delay through each clock root
# =============================================================================
set_thread_count $::env(NUM_THREADS)

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# The specification's limits, in ps, for the core and adc domains
set skew_limit      80.0
set insertion_limit 420.0

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------
# One corner a session, as sign-off times them. The SRAMs' typical view stands
# in at both corners.
set libraries [expr {$corner eq "ss" ? $::env(LIBS_SS) : $::env(LIBS_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty $lib }

if {[info exists ::env(IN_DEF)]} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(IN_DEF)
} else {
  read_db $::env(IN_DB)
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Placement estimates read a routed tree's skew short of its extraction, so a
# routed database is measured on its own SPEF and stops without one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

if {$routed} {
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  if {$spef eq "" || ![file isfile $spef]} { error "routed database without its SPEF '$spef'" }
  read_spef $spef
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1,
# which test_mode and scan_en do in some modes. They are freed here, since each
# mode's clocks are still chosen by the switch arcs that its constraints disable.
set held [get_ports -quiet {test_mode scan_en}]
if {[llength $held]} { unset_case_analysis $held }
report_worst_slack -max

# -----------------------------------------------------------------------------
# Registers of each root
# -----------------------------------------------------------------------------
# Buffers, inverters and clock gates pass the clock on. Every other input on
# the way is a register clock pin (flop, latch or SRAM). The output pins that
# drive the tree are kept in the caller's variable for the annotation check.
proc root_sinks {root_inst drivers_name} {
  upvar $drivers_name drivers
  set inst [[ord::get_db_block] findInst $root_inst]
  if {$inst eq "NULL"} { error "no clock root $root_inst" }
  set cells [list $inst]
  set sinks {}
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend drivers "[$cell getName]/[[$output getMTerm] getName]"
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG|CKINV)} [[$load getMaster] getName]]} {
          lappend cells $load
        } else {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $sinks
}

proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "pin $name not found" }
  return [get_property $pin arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
# Insertion counts from the clock pin of the gate that passes the mode's clock:
# the scan gate in shift, the functional gate otherwise.
set gate [expr {$mode eq "shift" ? "occ_scan_gate" : "occ_func_gate"}]
set failures 0

foreach {root output judged} {u_core_ctrl occ_clk_or 1 u_adc_ctrl occ_clk_or 1 u_ring_mux u_or 0} {
  if {!$judged && [[ord::get_db_block] findInst $root.$output] eq "NULL"} continue
  set drivers {}
  if {$judged} { lappend drivers $root.$gate.u_icg/GCLK }
  set sinks [root_sinks $root.$output drivers]

  # A net that the SPEF leaves out has no wire at all in the timer.
  if {$parasitics eq "extracted"} {
    set bare {}
    foreach driver $drivers {
      if {![sta::parasitics_annotated [get_pins $driver] [sta::cmd_scene]]} { lappend bare $driver }
    }
    if {[llength $bare]} {
      error "[llength $bare] of [llength $drivers] clock nets of $root without parasitics in $spef,\
        driven by [lrange $bare 0 4]"
    }
    puts "$root: [llength $drivers] clock nets annotated from $spef"
  }

  set arrivals {}
  foreach sink $sinks {
    set time [late_arrival $sink]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend arrivals $time
    } elseif {$judged} {
      error "no arrival at $sink in mode $mode"
    }
  }
  if {![llength $arrivals]} { error "root $root drives no register" }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set skew     [expr {$latest - $earliest}]

  if {$judged} {
    set source    [late_arrival $root.$gate.u_icg/CLK]
    set insertion [expr {$latest - $source}]
    set verdict   [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "pass" : "FAIL"}]
    if {$skew > $skew_limit} {
      puts [format "FAIL %s skew %.1f ps over %.0f ps (%s, %s, %s)" \
        $root $skew $skew_limit $mode $corner $parasitics]
    }
    if {$insertion > $insertion_limit} {
      puts [format "FAIL %s insertion %.1f ps over %.0f ps (%s, %s, %s)" \
        $root $insertion $insertion_limit $mode $corner $parasitics]
    }
    if {$verdict ne "pass"} { incr failures }
    puts [format "CLOCK %-7s %-2s %-11s %6d registers  skew %6.1f ps  insertion %6.1f ps  %-4s  %s" \
      $mode $corner $root [llength $arrivals] $skew $insertion $verdict $parasitics]
  } else {
    puts [format "CLOCK %-7s %-2s %-11s %6d registers  skew %6.1f ps  (not judged)  %s" \
      $mode $corner $root [llength $arrivals] $skew $parasitics]
  }
}

if {$failures} { exit 1 }
