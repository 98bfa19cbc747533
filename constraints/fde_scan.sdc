# =============================================================================
# fde_scan.sdc : scan flop pins for the test modes
# =============================================================================

# Pins named pin_name of every scan flop, the cells with a scan enable
proc fde_scan_flop_pins {pin_name} {
  set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
  if {![llength $flops]} { error "no scan flop in the design" }
  return [get_pins -of_objects $flops -filter "lib_pin_name == $pin_name"]
}
