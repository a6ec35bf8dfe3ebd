# Placed design against its constraints and supplies, run under --no-guess

# One corner is enough to find what is unconstrained
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# A name that matches nothing stops the run here
read_sdc $::env(FLOW_SDC)

# So do unconstrained endpoints, unclocked registers and loops. Inputs are
# judged below instead, because the asynchronous resets are bounded by
# set_max_delay alone and have no input delay.
check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Inputs that reach logic and yet start no timed path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set untimed {}
foreach port [all_inputs] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$name in $clock_ports || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[llength [find_timing_paths -from $port]] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  error "place check: [llength $untimed] inputs start no timed path: $untimed"
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_run -last {placement power_grid clocked}
