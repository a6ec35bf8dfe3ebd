# Asynchronous resets

# core_rst_n is asserted at any time and released through cfm_reset_sync in the core_clk domain,
# so its delay from the pin is bounded to one core_clk period
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n]
# Removal of core_rst_n is covered by the synchronizer, not by timing
set_false_path -hold -from [get_ports core_rst_n]

# por_n resets the TAP asynchronously and is released through cfm_reset_sync in the tap_tck domain,
# so its delay from the pin is bounded to one tap_tck period
set_max_delay -ignore_clock_latency $tap_tck_period -from [get_ports por_n]
# Removal of por_n is covered by the synchronizer, not by timing
set_false_path -hold -from [get_ports por_n]
