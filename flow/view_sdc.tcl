# =============================================================================
# view_sdc.tcl : one mode's constraints written on the final netlist
# =============================================================================
set_thread_count $::env(NUM_THREADS)

# The mode's case analysis holds clock gates open (flow/liberty.tcl).
source [file dirname [info script]]/liberty.tcl

# -----------------------------------------------------------------------------
# Final block at both corners
# -----------------------------------------------------------------------------
define_corners ss ff
set removed 0
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib -corner ss] }
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib -corner ff] }
if {!$removed} { error "no clock gate arc condition found in the Liberty files" }
read_db $::env(IN_DB)

# The SPEF is read once for each corner. Read once for both, the FF corner's
# nets came out with the SS corner's total load.
foreach corner {ss ff} { read_spef -corner $corner $::env(IN_SPEF) }

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the port registers, which
# the SDC measures on the extracted tree only once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp $::env(OUT_SDC)

# -----------------------------------------------------------------------------
# Block figures for the read-back
# -----------------------------------------------------------------------------
# Setup at SS and hold at FF, the worst endpoint of every path group
set report $::env(OUT_REPORT)
set channel [open $report w]
puts $channel "MODE [file rootname [file tail $::env(MODE_SDC)]]"
close $channel
foreach {check corner delay} {setup ss max hold ff min} {
  set channel [open $report a]
  puts $channel "REPORT $check $corner"
  close $channel
  report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 3 >> $report
}
check_setup -unconstrained_endpoints >> $report
