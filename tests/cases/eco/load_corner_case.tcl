# =============================================================================
# load_corner_case.tcl : database of one corner spacing toy block
# =============================================================================
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
