# =============================================================================
# make_bad.tcl : routed small block with one unroutable flop
# =============================================================================
set case_dir  [file dirname [file normalize [info script]]]
set platform  $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $case_dir/case.v
link_design drc_case

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 20.52 20.52} -core_area {2.16 2.16 18.36 18.36} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.4 -corner_avoidance 2


# -----------------------------------------------------------------------------
# Taps and supply
# -----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
global_placement -density 0.7 -skip_io
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50
detailed_route -verbose 1
puts "CASE router violations: [drt::detailed_route_num_drvs]"

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------
# Blockages on M2 to M4 over one flop cross the routes above it and leave no
# legal access to its pins, so no route can clear their markers.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set flop  [[$block findInst u_reg_50] getBBox]
foreach layer {M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$flop xMin] [expr {[$flop yMin] + 20}] [$flop xMax] [expr {[$flop yMax] - 20}]
}

write_def    $case_dir/bad.def
write_guides $case_dir/bad.guide
