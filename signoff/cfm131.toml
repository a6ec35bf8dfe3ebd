# Release 1.3.1: release 1.3's block with the configuration crossing as a level, the BIST enable bounded
# to the macros and the capture procedure one clock domain at a time, laid out again with spare cell sets fixed before placement
include = "signoff/cfm125.limits.toml"
design = "build/r131/design.json"

[files]
synth = "build/r131/synth/cfm.v"
def = "build/r131/flow/results/final.def"
gds = "build/r131/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/r131/source/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/r131/source/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["build/r131/source/constraints/cfm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["build/r131/source/constraints/cfm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r131/source/constraints/cfm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/r131/source/constraints/cfm_capture.sdc"]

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
# feature port's budgets count from the clock pin and ready must leave the block within 2.47 ns of it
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
from = ["u_apb_regs.cfg_request", "u_cfg_receiver.cfg_acknowledge", "u_snapshot_sender.snap_request", "u_apb_regs.snap_acknowledge", "u_core.u_sweep.core_ready", "u_core.configured"]
reason = "request and acknowledge of the configuration and snapshot handshakes, core_ready to the STATUS register, and the core's configured level, on which the APB side sends"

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

