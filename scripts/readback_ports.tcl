# =============================================================================
# readback_ports.tcl : port timing of the block or of its Liberty model
# =============================================================================
# Both sessions time every port against the clock at its own pin, with zero
# external delay, no uncertainty and the same output load, so that the slack
# of each port is the model's arc itself.
source [file join [file dirname [info script]] .. flow liberty.tcl]

set step $::env(READ_STEP)
set load $::env(READ_LOAD)

proc set_port_delays {} {
  foreach {clock patterns} $::env(READ_PORTS) {
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock $outputs
      set_load $::load $outputs
    }
  }
}

proc report_ports {label} {
  foreach {clock patterns} $::env(READ_PORTS) {
    foreach port [get_ports $patterns] {
      set figures {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend figures [get_property $port $property]
      }
      puts "PORT $label [get_full_name $port] [get_property $port direction] $clock [join $figures]"
    }
  }
}

# -----------------------------------------------------------------------------
# Block: netlist, parasitics and the mode's own constraints
# -----------------------------------------------------------------------------
if {$step eq "block"} {
  foreach lib $::env(READ_LIBS) { read_liberty_ungated $lib }
  read_verilog $::env(READ_NETLIST)
  link_design $::env(READ_TOP)
  read_spef $::env(READ_SPEF)

  # Port delays, drivers and loads are set below, as in the model session.
  set channel [open $::env(READ_SDC)]
  set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s}]
  puts "READBACK dropped [expr {[llength $lines] - [llength $kept]}] port lines"
  set channel [file tempfile constraints fde_ports.sdc]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $constraints
  file delete $constraints

  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold  0 $clock
    puts [format "CLOCK %s %.3f" [get_name $clock] [get_property $clock period]]
  }
  set_port_delays
  report_ports derated

  # The same constraints with every derate of the mode set to 1, which is how
  # write_timing_model times the block
  foreach line [lsearch -all -inline -regexp $kept {^\s*set_timing_derate\s}] {
    eval [regsub {(-early|-late)\s+[\d.]+} $line {\1 1.0}]
  }
  report_ports underated
}

# -----------------------------------------------------------------------------
# Model: the Liberty view in a wrapper, clocks as the block's
# -----------------------------------------------------------------------------
if {$step eq "model"} {
  read_liberty $::env(READ_MODEL)
  read_verilog $::env(READ_WRAPPER)
  link_design $::env(READ_TOP)
  foreach {name period} $::env(READ_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
  }
  # With ideal clocks OpenSTA takes the model's clock tree path out of its
  # arcs. Propagated, the model carries the block's insertion as the netlist
  # does.
  set_propagated_clock [all_clocks]
  set_port_delays
  report_ports model
}
