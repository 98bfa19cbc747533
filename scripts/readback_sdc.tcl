# =============================================================================
# readback_sdc.tcl : one mode's written SDC in a fresh OpenSTA
# =============================================================================
# The kit's clock gate views need the ENA conditions taken off their falling
# arcs, or OpenSTA times no register behind a gate that the mode holds open
# (flow/liberty.tcl). READ_KIT_AS_SHIPPED=1 reads them unchanged.
source [file join [file dirname [info script]] .. flow liberty.tcl]

puts "READBACK step libraries"
foreach lib $::env(READ_LIBS) {
  if {[info exists ::env(READ_KIT_AS_SHIPPED)] && $::env(READ_KIT_AS_SHIPPED)} {
    read_liberty $lib
  } else {
    read_liberty_ungated $lib
  }
}

puts "READBACK step netlist"
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

puts "READBACK step parasitics"
read_spef $::env(READ_SPEF)

puts "READBACK step constraints"
read_sdc $::env(READ_SDC)

# -----------------------------------------------------------------------------
# Worst endpoint of every path group
# -----------------------------------------------------------------------------
puts "READBACK step report"
set report $::env(OUT_REPORT)
set channel [open $report w]
puts $channel "REPORT $::env(READ_CHECK) $::env(READ_CORNER)"
close $channel
set delay [expr {$::env(READ_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 1 -format end -digits 3 >> $report
check_setup -unconstrained_endpoints >> $report

# Clock arrival at the registers that the port budgets count from
foreach pin $::env(READ_REFERENCES) {
  set reference [get_pins $pin]
  puts [format "REFERENCE %s %.3f %.3f" $pin [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]]
}
puts "READBACK step done"
