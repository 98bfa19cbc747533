# =============================================================================
# make_routed.tcl : route and extract the clock figures' bad case
# =============================================================================
set here [file dirname [info script]]
set_thread_count $::env(NUM_THREADS)

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS_SS) { read_liberty $lib }
read_def $here/bad.def
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing
set_routing_layers -signal M2-M7
global_route
detailed_route -verbose 0
puts "CASE router violations: [drt::detailed_route_num_drvs]"
write_def $here/routed.def

# Extraction as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $here/routed.spef

# The second SPEF holds the data nets alone, which leaves every clock net of
# the routed case without parasitics.
write_spef -nets {d enable low} $here/data_only.spef
