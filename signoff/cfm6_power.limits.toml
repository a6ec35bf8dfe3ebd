# Census flow matcher, six-way derivative with less power in operation
# (release 2.1): release 2.0's limits, outline and supply taps, so that the
# chip takes it in release 2.0's place

kind = "block"
kit = "ihp-sg13g2"

# About 39,500 cells are planned, the spare sets and the previous frame's
# occupancy codes included. This bar is set at twice that, as a ceiling,
# since synthesis settings alone move the count by half
cells = 79000

# 2% per rail at 1.25 times the BIST power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

# BIST on all macros at once, at core speed, is the heaviest load
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
# The chip's TopMetal2 grid feeds each rail at five taps, on the block's
# TopMetal1 straps nearest a quarter, three quarters and the middle of the
# die; each VSS tap is on the strap 12 um east of its VDD tap
sources.VDD = [["TopMetal1", 735.76, 466.83], ["TopMetal1", 2096.56, 466.83], ["TopMetal1", 1416.16, 933.66], ["TopMetal1", 735.76, 1400.49], ["TopMetal1", 2096.56, 1400.49]]
sources.VSS = [["TopMetal1", 747.76, 466.83], ["TopMetal1", 2108.56, 466.83], ["TopMetal1", 1428.16, 933.66], ["TopMetal1", 747.76, 1400.49], ["TopMetal1", 2108.56, 1400.49]]

# Metal1 to TopMetal1; TopMetal2 belongs to the chip's grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks: core at 125 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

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

# Feature input, west edge: 5.53 ns outside the block, as for the 125 MHz
# grade, which leaves 2.47 ns inside. Counted from the clock pin, so
# ready's budget includes insertion
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0, 5.53]
output_ns = [0, 5.53]
against = "pin"

# In the scan modes, 65% of the 40 ns clock as before
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]
against = "pin"

# Vector output, east edge: the vision DSP's 3.83 ns outside the block
# each way, as at 117.5 MHz
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0, 3.83]
output_ns = [0, 3.83]

# In the scan modes, 45% of the 40 ns clock as before
[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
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

# BIST on all 14 macros, start to done
[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Release 2.0's outline, fixed at its RTL freeze (3:2 at 52% utilization
# of its placed area): a die of 2,800.98 by 1,867.32 um
[[goal]]
figure = "die_area_um2"
min = 5229500
max = 5231000
