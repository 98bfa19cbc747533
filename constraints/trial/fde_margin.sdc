# =============================================================================
# fde_margin.sdc : extra uncertainty that forces the timing repair
# =============================================================================
# Trial only, never a release constraint. Every mode of the ECO block meets the
# routed margins, so the ECO timing stage has never had to repair. The two
# fast clocks take 35 ps more setup and 10 ps more hold uncertainty than in
# fde_clocks.sdc, which puts a few dozen setup endpoints at SS and about a
# hundred and fifty hold endpoints at FF below zero, so that the repair and
# the route after it work on a real set of changes. ring_clk and scan_clk keep
# their figures.
set_clock_uncertainty -setup 61.67 [get_clocks core_clk]
set_clock_uncertainty -setup 69.09 [get_clocks adc_clk]
set_clock_uncertainty -hold  18.0  [get_clocks {core_clk adc_clk}]
