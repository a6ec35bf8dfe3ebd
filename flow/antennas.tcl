# Antenna repair on the global routes

# Keep 30% below the allowed ratios, so that detailed routes that come out
# longer than their guides still pass
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
