# Placed design against its constraints and supplies, run under --no-guess

# One corner is enough to find what is unconstrained
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

# A name that matches nothing stops the run here
read_sdc $::env(FLOW_SDC)

# So do unconstrained endpoints, unclocked registers and loops
check_setup -verbose

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_run -last {placement power_grid clocked}
