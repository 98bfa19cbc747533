# =============================================================================
# load_bad.tcl : database of the DRC guard's bad case
# =============================================================================
set case_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_THREADS)

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $case_dir/bad.def

# The guide reader takes no comment, so the generator's line is dropped.
set guides [file rootname $::env(OUT_DB)].guide
set source [open $case_dir/bad.guide]
set target [open $guides w]
while {[gets $source line] >= 0} {
  if {![string match "#*" $line]} { puts $target $line }
}
close $source
close $target
read_guides $guides

# A DEF holds no access points, and the guard routes without pin access.
set_routing_layers -signal M2-M7
pin_access
write_db $::env(OUT_DB)
