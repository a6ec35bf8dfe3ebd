# Clocks and on-chip variation

# Uncertainty is 3% of the period for setup and 50 ps for hold
foreach clock {core_clk apb_pclk tap_tck} {
  set period [set ${clock}_period]
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
