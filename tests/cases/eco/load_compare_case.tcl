# =============================================================================
# load_compare_case.tcl : database of one block of the comparison's bad case
# =============================================================================
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(IN_DEF)
write_db $::env(OUT_DB)
