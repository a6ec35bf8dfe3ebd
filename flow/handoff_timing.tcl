# One mode at one corner, timed from the hand-off views alone

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design cfm
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Analysis settings of sign-off
# The written constraints set the clocks propagated and the 5% derates
# themselves. Recovery, removal and clock gating checks are switched on
# because sign-off counts them among its setup and hold checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slacks
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Worst paths
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -digits 4
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 4
