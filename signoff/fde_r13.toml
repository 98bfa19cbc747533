# =============================================================================
# fde_r13.toml : sign-off configuration of release 1.3
# =============================================================================
include  = "signoff/fde.limits.toml"
design   = "build/r13/src/design.json"
patience = 4

[files]
synth = "build/r13/1_synth.v"
odb   = "build/r13/6_final.odb"
gds   = "build/r13/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# Release 1.3 is placed and routed anew, with spare cells, but the chip
# already uses release 1.1's ports, pin shapes, pin order and outline. The
# start is a DEF of those alone, written by scripts/pin_def.py from release
# 1.1's final database, so that the check needs no earlier build.
[frozen]
start  = "signoff/fde_r12_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan and neighbours were drawn against release 1.1's ports, pin shapes, pin order and outline"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fde_capture.sdc"]

# -----------------------------------------------------------------------------
# Macros: the project's own behavioural models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# -----------------------------------------------------------------------------
# Power and drop
# -----------------------------------------------------------------------------
# The workload runs at the real clock rates. Power and drop are judged at SS
# (0.63 V, 100 C), the corner of every target, where a given current is the
# largest share of the supply.
#
# The chip's bumps feed the block's M9 straps from above. Each rail has a bump
# every 43.2 um (four M9 pitches) in each of two rows, a quarter of the core's
# height from its south and north edges. VDD and VSS alternate every 21.6 um
# along a row and swap places between the rows. Each 16 um bump pad is centred
# on an M9 strap of its rail, and its feed points are that strap's crossings
# with the rail's M8 straps under the pad, one line a bump.
#
# The copy's runs carry the +cases plusarg, which joins their names.
[power]
workload = "test=workload,cases=cases"
mode     = "func"
corner   = "SS"
sources.VDD = [
  ["M9",   9.36, 20.32], ["M9",   9.36, 26.80], ["M9",   9.36, 33.28],
  ["M9",  52.56, 20.32], ["M9",  52.56, 26.80], ["M9",  52.56, 33.28],
  ["M9",  95.76, 20.32], ["M9",  95.76, 26.80], ["M9",  95.76, 33.28],
  ["M9", 138.96, 20.32], ["M9", 138.96, 26.80], ["M9", 138.96, 33.28],
  ["M9", 182.16, 20.32], ["M9", 182.16, 26.80], ["M9", 182.16, 33.28],
  ["M9", 225.36, 20.32], ["M9", 225.36, 26.80], ["M9", 225.36, 33.28],
  ["M9", 268.56, 20.32], ["M9", 268.56, 26.80], ["M9", 268.56, 33.28],
  ["M9", 311.76, 20.32], ["M9", 311.76, 26.80], ["M9", 311.76, 33.28],
  ["M9", 354.96, 20.32], ["M9", 354.96, 26.80], ["M9", 354.96, 33.28],
  ["M9", 398.16, 20.32], ["M9", 398.16, 26.80], ["M9", 398.16, 33.28],
  ["M9", 441.36, 20.32], ["M9", 441.36, 26.80], ["M9", 441.36, 33.28],
  ["M9",  30.96, 65.68], ["M9",  30.96, 72.16], ["M9",  30.96, 78.64],
  ["M9",  74.16, 65.68], ["M9",  74.16, 72.16], ["M9",  74.16, 78.64],
  ["M9", 117.36, 65.68], ["M9", 117.36, 72.16], ["M9", 117.36, 78.64],
  ["M9", 160.56, 65.68], ["M9", 160.56, 72.16], ["M9", 160.56, 78.64],
  ["M9", 203.76, 65.68], ["M9", 203.76, 72.16], ["M9", 203.76, 78.64],
  ["M9", 246.96, 65.68], ["M9", 246.96, 72.16], ["M9", 246.96, 78.64],
  ["M9", 290.16, 65.68], ["M9", 290.16, 72.16], ["M9", 290.16, 78.64],
  ["M9", 333.36, 65.68], ["M9", 333.36, 72.16], ["M9", 333.36, 78.64],
  ["M9", 376.56, 65.68], ["M9", 376.56, 72.16], ["M9", 376.56, 78.64],
  ["M9", 419.76, 65.68], ["M9", 419.76, 72.16], ["M9", 419.76, 78.64],
  ["M9", 462.96, 65.68], ["M9", 462.96, 72.16], ["M9", 462.96, 78.64],
]
sources.VSS = [
  ["M9",  27.76, 17.12], ["M9",  27.76, 23.60], ["M9",  27.76, 30.08],
  ["M9",  70.96, 17.12], ["M9",  70.96, 23.60], ["M9",  70.96, 30.08],
  ["M9", 114.16, 17.12], ["M9", 114.16, 23.60], ["M9", 114.16, 30.08],
  ["M9", 157.36, 17.12], ["M9", 157.36, 23.60], ["M9", 157.36, 30.08],
  ["M9", 200.56, 17.12], ["M9", 200.56, 23.60], ["M9", 200.56, 30.08],
  ["M9", 243.76, 17.12], ["M9", 243.76, 23.60], ["M9", 243.76, 30.08],
  ["M9", 286.96, 17.12], ["M9", 286.96, 23.60], ["M9", 286.96, 30.08],
  ["M9", 330.16, 17.12], ["M9", 330.16, 23.60], ["M9", 330.16, 30.08],
  ["M9", 373.36, 17.12], ["M9", 373.36, 23.60], ["M9", 373.36, 30.08],
  ["M9", 416.56, 17.12], ["M9", 416.56, 23.60], ["M9", 416.56, 30.08],
  ["M9", 459.76, 17.12], ["M9", 459.76, 23.60], ["M9", 459.76, 30.08],
  ["M9",   6.16, 68.96], ["M9",   6.16, 75.44], ["M9",   6.16, 81.92],
  ["M9",  49.36, 68.96], ["M9",  49.36, 75.44], ["M9",  49.36, 81.92],
  ["M9",  92.56, 68.96], ["M9",  92.56, 75.44], ["M9",  92.56, 81.92],
  ["M9", 135.76, 68.96], ["M9", 135.76, 75.44], ["M9", 135.76, 81.92],
  ["M9", 178.96, 68.96], ["M9", 178.96, 75.44], ["M9", 178.96, 81.92],
  ["M9", 222.16, 68.96], ["M9", 222.16, 75.44], ["M9", 222.16, 81.92],
  ["M9", 265.36, 68.96], ["M9", 265.36, 75.44], ["M9", 265.36, 81.92],
  ["M9", 308.56, 68.96], ["M9", 308.56, 75.44], ["M9", 308.56, 81.92],
  ["M9", 351.76, 68.96], ["M9", 351.76, 75.44], ["M9", 351.76, 81.92],
  ["M9", 394.96, 68.96], ["M9", 394.96, 75.44], ["M9", 394.96, 81.92],
  ["M9", 438.16, 68.96], ["M9", 438.16, 75.44], ["M9", 438.16, 81.92],
]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray[*]_reg", "u_fifo.rd_gray[*]_reg", "u_fifo.wr_bin[4]_reg",
          "u_fifo.rd_bin[4]_reg", "u_fifo.wr_req_reg", "u_fifo.clear_ack_reg",
          "u_fifo.clear_req_reg",
          "u_ring.u_adc_cross.req_reg", "u_ring.u_adc_cross.ack_reg",
          "u_ring.u_core_cross.req_reg", "u_ring.u_core_cross.ack_reg"]
reason = "crossing FIFO's Gray pointers (synthesis merges each Gray count's top bit with the binary count's) and clear handshake, and the configuration crossings' request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_word[*].word_data[*]_reg"]
to     = ["u_regroup.entry[*]_reg"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_adc_cross.xfer_data[*]_reg", "u_ring.u_adc_cross.xfer_index[*]_reg",
          "u_ring.u_adc_cross.xfer_valid_reg", "u_ring.u_core_cross.xfer_data[*]_reg",
          "u_ring.u_core_cross.xfer_valid_reg"]
reason = "configuration words held stable while the request crosses, taken by the destination on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_adc_cross.reply_status[*]_reg", "u_ring.u_adc_cross.reply_stale_reg",
          "u_ring.u_core_cross.reply_status[*]_reg", "u_ring.u_core_cross.reply_stale_reg"]
reason = "status words held stable while the acknowledge crosses, taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes  = ["capture", "shift"]
reason = "in the test modes the reset synchronizers run on the test clock, and the tester holds the reset pins static through a capture"

[[crossing]]
scheme = "other"
from   = ["u_core_ctrl.occ_scan_sel_reg", "u_adc_ctrl.occ_scan_sel_reg"]
modes  = ["capture", "shift"]
reason = "clock controller's scan gate enable, registered on the functional clock and crossing into scan_clk. The tester holds scan_clk low for at least 10 ns around every scan_en and test_mode change (fde integration datasheet, section 7.2), and the enable settles within five functional edges of the change. The constraints bound the path by the core_clk period"

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_capture_core = 0, test_capture_adc = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
