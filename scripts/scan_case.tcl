# =============================================================================
# scan_case.tcl : scan enable value at every scan flop under a mode
# =============================================================================
# The shift mode removes the scan flops' D checks, which rests on every SE pin
# holding 1 there. Capture times D as the functional input, which rests on SE
# holding 0.
set mode $::env(CASE_MODE)
set expected [dict get {shift 1 capture 0} $mode]

# Constants only: the clocks stay ideal, and the port budgets with them.
source [file dirname [info script]]/../flow/liberty.tcl
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty_ungated $lib }
read_db $::env(IN_DB)
read_sdc $::env(CASE_SDC)

set flops 0
set wrong 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} continue
  incr flops
  set pin [get_pins [$inst getName]/SE]
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne $expected} {
    incr wrong
    if {$wrong <= 10} { puts "FAIL [$inst getName] ([$master getName]) SE is $value, not $expected" }
  }
}

puts "SCAN-CASE $mode: $flops scan flops, $wrong with SE not at $expected"
if {!$flops} { error "SCAN-CASE $mode: no scan flop found" }
if {$wrong} { error "SCAN-CASE $mode: SE not at $expected on $wrong scan flops" }
