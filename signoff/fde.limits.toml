# fde: limits from the specification (SS 0.63 V 100 C, hold also at FF)
kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0, fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 1.0 }

# ---------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold 8 ps
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 0.8889        # 1.125 GHz
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name           = ["adc_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.1364        # 880 MHz
uncertainty_ns = [0.008, 0.03409]

[[timing.clock]]
name           = ["ring_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 4.0           # 250 MHz
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift", "capture"]
period_ns      = 10.0          # 100 MHz
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Ports: budgets by interface, counted from the mean clock arrival
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_*", "test_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]          # tester timing of every other port while shifting
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["adc_data*", "adc_valid"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["adc_detect"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["eq_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Goals from the bench
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_block_interval_cycles"        # FIGURE block_interval_cycles, full-rate run
max    = 256

[[goal]]
figure = "bench_max_detect_latency_cycles"    # FIGURE detect_latency_cycles, adc_clk cycles
max    = 14

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze (54% starting utilization, 5:1)
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"           # 473.094 x 97.740 um die
max    = 46240.21

[[goal]]
figure = "die_height_um"          # neighbors north and south: the strip cannot widen
max    = 97.74
