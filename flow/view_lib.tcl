# =============================================================================
# view_lib.tcl : timing model of the final block at one corner
# =============================================================================
set_thread_count $::env(NUM_THREADS)

# The mode's case analysis holds clock gates open (flow/liberty.tcl).
source [file dirname [info script]]/liberty.tcl

# -----------------------------------------------------------------------------
# Final block at one corner
# -----------------------------------------------------------------------------
# Each corner gets a session of its own. With both loaded, write_timing_model
# gives the fast model the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(VIEW_CORNER)
set libraries $::env(LIBS_[string toupper $corner])
set removed 0
foreach lib [concat $libraries $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib] }
if {!$removed} { error "no clock gate arc condition found in the Liberty files" }
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

# -----------------------------------------------------------------------------
# Constraints without port drivers and loads
# -----------------------------------------------------------------------------
# write_timing_model adds the delay of a port's driving cell to every arc from
# that port, the clock ports' included, and it counts the output load of the
# constraints once more on top of the load that the model's tables are read
# at. The mode's written constraints are therefore read without their
# set_driving_cell and set_load lines. The top supplies its own drivers and
# loads.
set channel [open $::env(IN_SDC)]
set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
puts "VIEW dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell and set_load lines"

set channel [file tempfile constraints fde_view.sdc]
puts $channel [join $kept "\n"]
close $channel
read_sdc $constraints
file delete $constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# write_timing_model sets the derates aside, so the arcs carry no on-chip
# variation.
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_LIB)
