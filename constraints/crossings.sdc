# Clock domain crossings

# core_clk, apb_pclk and tap_tck are asynchronous. Every crossing is a cfm_sync pair or held data
# qualified by a synchronized request, so its delay is bounded to one period of the capturing clock
# and its hold check is dropped.
foreach {launch capture} {
  apb_pclk core_clk
  core_clk apb_pclk
  tap_tck core_clk
  core_clk tap_tck
} {
  # Held data must settle within one period of the capturing clock, ahead of its synchronized request
  set_max_delay -ignore_clock_latency [set ${capture}_period] -from [get_clocks $launch] -to [get_clocks $capture]
  # No edge of the capturing clock is related to the launching one, so hold is not timed
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
