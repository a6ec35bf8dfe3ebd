# Census flow matcher: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# About 31,000 cells are planned. This bar is set at twice that, as a
# ceiling, since synthesis settings alone move the count by half
cells = 62000

# 2% per rail at 1.25 times the BIST power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

# BIST on all macros at once is the heaviest load
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# The chip's TopMetal2 grid feeds each rail at five taps, on the block's
# TopMetal1 straps at a quarter, three quarters and the middle of the die;
# each VSS tap is on the strap 12 um east of its VDD tap
sources.VDD = [["TopMetal1", 660.16, 432.81], ["TopMetal1", 1945.36, 432.81], ["TopMetal1", 1264.96, 865.62], ["TopMetal1", 660.16, 1298.43], ["TopMetal1", 1945.36, 1298.43]]
sources.VSS = [["TopMetal1", 672.16, 432.81], ["TopMetal1", 1957.36, 432.81], ["TopMetal1", 1276.96, 865.62], ["TopMetal1", 672.16, 1298.43], ["TopMetal1", 1957.36, 1298.43]]

# Metal1 to TopMetal1; TopMetal2 belongs to the chip's grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift and capture at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Feature input, west edge: 65% of the clock outside the block,
# counted from the clock pin, so ready's budget includes insertion
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist", "shift", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]
against = "pin"

# Vector output, east edge: 45% each way
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist", "shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

# APB, TAP and scan pins, south edge: 50% of their clock
[[timing.port]]
name = ["apb_*", "tap_*", "scan_*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained rate of one signature per cycle: accepted signatures per
# 1,000 core cycles over four frames of 2,048, frame starts included
[[goal]]
figure = "bench_signatures_per_kcycle"
min = 995

# Accepted signature to vector out, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 8

# BIST on all 12 macros, start to done
[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline fixed at RTL freeze: 3:2 at 52% utilization gives a die of
# 2,596.86 by 1,731.24 um
[[goal]]
figure = "die_area_um2"
min = 4495000
max = 4496500
