# Census flow matcher, 125 MHz speed grade: limits from the specification.
# The same block on the same outline, pins and supply taps, with the core
# clock at 8.0 ns. The port budgets outside the block are the chip's wires,
# which do not change, so they keep their figures in ns

kind = "block"
kit = "ihp-sg13g2"

# About 33,000 cells are planned at this clock. This bar is set at twice
# that, as a ceiling, since synthesis settings alone move the count by half
cells = 66000

# 2% per rail at 1.25 times the BIST power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

# BIST on all macros at once, at core speed, is the heaviest load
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

# Feature input, west edge: the saliency unit and the wire across the die
# stay where they are, so the 5.53 ns outside the block stay too, which
# leaves 2.47 ns inside. Counted from the clock pin, so ready's budget
# includes insertion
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

# BIST on all 12 macros, start to done
[[goal]]
figure = "bench_bist_cycles"
max = 50000

# The outline of the 117.5 MHz grade, so that the chip can take either:
# 2,596.86 by 1,731.24 um
[[goal]]
figure = "die_area_um2"
min = 4495000
max = 4496500
