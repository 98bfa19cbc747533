# =============================================================================
# fde_shift.sdc : scan shift mode constraints
# =============================================================================
set fde_mode shift
set fde_dir  [file dirname [file normalize [info script]]]

source $fde_dir/fde_clocks.sdc
source $fde_dir/fde_scan.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# While scan_en is high each controller keeps its functional gate closed and
# selects scan_clk, so the functional clocks stop at the switches and reach
# only the controllers' own registers.
fde_stop_at_switches core_clk
fde_stop_at_switches adc_clk
fde_stop_at_switches ring_clk

# test mode on: the ring mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan enable on: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]
# the capture enables are static through a pattern's shift
set_case_analysis 0 [get_ports {test_capture_core test_capture_adc}]

source $fde_dir/fde_derates.sdc
source $fde_dir/fde_ports.sdc
source $fde_dir/fde_crossings.sdc

# -----------------------------------------------------------------------------
# Scan flop data inputs
# -----------------------------------------------------------------------------
# scan_en holds every scan flop's SE at 1 in this mode (make scan-case checks
# it on the database), so the flops load SI and never sample D. The kit's scan
# flops keep setup and hold arcs on D that do not depend on SE, and those would
# time the functional paths and crossings on scan_clk, so they are removed.
set_false_path -to [fde_scan_flop_pins D]
