# =============================================================================
# write_sdf.tcl : routed cell and wire delays at one corner
# =============================================================================
set_thread_count $::env(NUM_THREADS)
source $::env(FLOW_DIR)/liberty.tcl

# -----------------------------------------------------------------------------
# Routed block at one corner
# -----------------------------------------------------------------------------
set removed 0
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { incr removed [read_liberty_ungated $lib] }
if {!$removed} { error "no clock gate arc condition found in the Liberty files" }
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

# The flow's constraints give the ports their driving cell and hold no arc by
# case analysis. write_sdf takes the delay calculator's arc delays, so their
# derates do not reach the SDF.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# -----------------------------------------------------------------------------
# Delays and netlist
# -----------------------------------------------------------------------------
write_sdf -no_timestamp -digits 4 $::env(OUT_SDF)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT_NETLIST)
}
