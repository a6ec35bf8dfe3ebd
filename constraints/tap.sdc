# Test access port on tap_tck, south edge

set tap_budget [expr {0.5 * $tap_tck_period}]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_tck_outside [at_mean_arrival tap_tck]

set_input_delay {*}$tap_tck_outside -max $tap_budget $tap_inputs
set_input_delay {*}$tap_tck_outside -min 0 $tap_inputs

# In functional use tap_tdo changes on the falling edge of tap_tck, as IEEE 1149.1 requires,
# and the chip samples it on the next rising edge. Its budget is therefore counted from the
# falling edge. In scan_mode the TDO flop runs on the rising edge like every other scan cell.
if {$tdo_edge eq "fall"} {
  set_output_delay {*}$tap_tck_outside -clock_fall -max $tap_budget [get_ports tap_tdo]
  set_output_delay {*}$tap_tck_outside -clock_fall -min 0 [get_ports tap_tdo]
} else {
  set_output_delay {*}$tap_tck_outside -max $tap_budget [get_ports tap_tdo]
  set_output_delay {*}$tap_tck_outside -min 0 [get_ports tap_tdo]
}
