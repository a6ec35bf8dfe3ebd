# Scan ports, south edge

# The tester drives every scan pin against core_clk, which clocks most of each chain
set scan_budget [expr {0.5 * $core_clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set core_clk_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_clk_outside -min 0 $scan_inputs
set_output_delay {*}$core_clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_clk_outside -min 0 $scan_outputs
