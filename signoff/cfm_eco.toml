# Release 1.1: the retire write, made as a functional change on the routed database of release 1.0
include = "signoff/cfm.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/cfm.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cfm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cfm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cfm_capture.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 2.5074
max_delay_ns = 40.0

# In the scan modes the resets reach their flops straight from the pins, and the tester drives them
# like the scan pins, with half of the 40 ns period outside the block
[[timing.port]]
name = ["core_rst_n", "por_n"]
modes = ["shift", "capture"]
input_pct = [0, 50]

# The intake registers and the ready flop hang on an early branch of the core_clk tree, because the
# feature port's budgets count from the clock pin and ready must leave the block within 2.98 ns of it
[[timing.offset]]
name = ["u_core.u_intake.s0_beat*", "u_core.u_intake.s0_valid*", "u_core.u_intake.s_axis_tready*"]
reason = "clocked early on purpose so that the feature port meets its budgets counted from the clock pin"

# The kit's extra DRC rules take over an hour on this die; they are left out as at a release of
# over 10,000 cells, and the main rules and wells run in full. The block has no metal fill, so the
# density rules are left to the chip, which fills after placing it.
[decks]
extra_rules = false

# Handshake and status bits, each through its own cfm_sync pair
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_request", "u_cfg_receiver.cfg_acknowledge", "u_snapshot_sender.snap_request", "u_apb_regs.snap_acknowledge", "u_core.u_sweep.core_ready"]
reason = "request and acknowledge of the configuration and snapshot handshakes, and core_ready to the STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request", "u_bist_ctrl.start_acknowledge", "u_bist_ctrl.done", "u_bist_ctrl.running", "u_core.g_way[*].u_way.bist_fail", "u_core.u_grid.bist_fail"]
reason = "BIST start handshake and status for the TAP; the fail bits change only while running is high, so they are stable once done is seen"

# Held data behind a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_held_limit_x", "u_apb_regs.cfg_held_limit_y", "u_apb_regs.cfg_held_agree"]
reason = "the APB side holds the configuration while its request is high, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_sender.snap_held_*"]
reason = "the core holds the snapshot while its request is high, and the APB side loads it only after the synchronized request"

# Resets in functional use
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the apb_pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_tap_reset_sync.stage1", "u_tap_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "power-on reset of the TAP, asserted asynchronously and released through the tap_tck reset synchronizer"

# Resets in the scan modes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "por_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so each reset reaches its flops straight from the pin; the tester holds it steady while it pulses the clocks"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains; scan_en also drives the clock gates' test enables, and functional use holds both scan pins low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tdata[47]", "s_axis_tdata[48]",
  "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]",
  "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]",
  "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]",
  "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"
]
reason = "the beat's reserved bits [63:47], the byte offset of the word-wide APB registers, and write data above the registers' 11 bits are ignored by definition"

# The change starts from the routed layout of release 1.0
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional change after release keeps the chip's view of the block and every placed cell; the excepted cells are the gates of the replaced cones, which the change removes"
# The gates of the replaced cones, as scripts/eco_cones.py lists them in build/eco/cones.txt
except = [
  "_17667_", "_22956_", "_22955_", "_22944_", "_22943_", "rebuffer10727", "_22942_", "_22954_",
  "_22953_", "_22952_", "_22951_", "_22949_", "_22948_", "rebuffer6433", "_22947_", "rebuffer7749",
  "_22946_", "rebuffer7191", "_22945_", "_22941_", "rebuffer6832", "_22940_", "rebuffer7745",
  "_22939_", "rebuffer10316", "_22938_", "_22935_", "_22931_", "rebuffer6831", "_22930_",
  "rebuffer12651", "_22929_", "rebuffer10725", "_22925_", "rebuffer7188", "_22924_", "_22742_",
  "_22741_", "_22740_", "_22739_", "_22738_", "_22737_", "_22736_", "_22735_", "_22734_",
  "_22733_", "_22732_", "_22731_", "fanout14146", "_22730_", "_22729_", "rebuffer5227", "_22728_",
  "_22727_", "_22726_", "_22725_", "rebuffer5241", "rebuffer5247", "_22880_", "_22878_", "_22879_",
  "rebuffer6663", "_22877_", "_22875_", "_22876_", "rebuffer6662", "_22874_", "_22872_", "_22873_",
  "_22871_", "rebuffer6944", "_22870_", "_22868_", "rebuffer6664", "_22865_", "_22863_", "_22864_",
  "rebuffer6660", "_22861_", "_22860_", "_22858_", "_22857_", "rebuffer5246", "_22855_", "_22854_",
  "rebuffer12352", "rebuffer5225"
]

# Bounds from the patched cones, derived in the specification (Release 1.1 change)
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_removed"
max = 87

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
