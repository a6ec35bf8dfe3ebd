# Clock domain crossings

# core_clk, apb_pclk and tap_tck are asynchronous. Every crossing is a cfm_sync pair or held data
# qualified by a synchronized request, so its delay is bounded to one period of the capturing clock
# and its hold check is dropped. Each bound starts at the registers that launch the crossing, so a
# scan hop between two domains is left to the mode's own constraints.
set crossing_launch {
  apb_pclk core_clk {u_apb_regs.cfg_request* u_apb_regs.snap_acknowledge* u_apb_regs.cfg_held_*}
  core_clk apb_pclk {u_cfg_receiver.cfg_acknowledge* u_snapshot_sender.snap_request* u_core.u_sweep.core_ready* u_snapshot_sender.snap_held_*}
  tap_tck core_clk {u_tap.bist_start_request*}
  core_clk tap_tck {u_bist_ctrl.start_acknowledge* u_bist_ctrl.done* u_bist_ctrl.running* u_core.g_way*.u_way.bist_fail* u_core.u_grid.bist_fail*}
}
foreach {launch capture registers} $crossing_launch {
  set crossing_sources [get_cells $registers]
  # Held data must settle within one period of the capturing clock, ahead of its synchronized request
  set_max_delay -ignore_clock_latency [set ${capture}_period] -from $crossing_sources -to [get_clocks $capture]
  # No edge of the capturing clock is related to the launching one, so hold is not timed
  set_false_path -hold -from $crossing_sources -to [get_clocks $capture]
}
