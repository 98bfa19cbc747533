# =============================================================================
# fde_capture.sdc : at-speed capture mode with the repair trial's uncertainty
# =============================================================================
set fde_trial_dir [file dirname [file normalize [info script]]]
source [file dirname $fde_trial_dir]/fde_capture.sdc
source $fde_trial_dir/fde_margin.sdc
