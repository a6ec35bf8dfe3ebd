# Asynchronous resets

# core_rst_n is asserted at any time and released through cfm_reset_sync in the core_clk domain,
# so its delay to the synchronizer is bounded to one core_clk period
set core_reset_sync [get_cells u_core_reset_sync.stage*]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n] -to $core_reset_sync
# Removal at the synchronizer is covered by its second stage, not by timing
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# por_n resets the TAP asynchronously and is released through cfm_reset_sync in the tap_tck domain,
# so its delay to the synchronizer is bounded to one tap_tck period
set tap_reset_sync [get_cells u_tap_reset_sync.stage*]
set_max_delay -ignore_clock_latency $tap_tck_period -from [get_ports por_n] -to $tap_reset_sync
# Removal at the synchronizer is covered by its second stage, not by timing
set_false_path -hold -from [get_ports por_n] -to $tap_reset_sync
