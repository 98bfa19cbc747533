# =============================================================================
# shift_scan_en_low.sdc : shift constraints with scan_en held low
# =============================================================================
# Bad case for make scan-case: the shift mode with scan_en at 0 must be
# rejected, since the scan flops would then sample D.
source [file dirname [file normalize [info script]]]/../../../constraints/fde_shift.sdc
set_case_analysis 0 [get_ports scan_en]
