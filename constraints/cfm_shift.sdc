# Scan shift: every clock at 25 MHz from the tester

set core_clk_period 40.0
set apb_pclk_period 40.0
set tap_tck_period 40.0
set tdo_edge rise
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc
source $constraints/boundary.sdc

# Scan mode bypasses the reset synchronizers and clocks the TDO flop on the uninverted tap_tck
set_case_analysis 1 [get_ports scan_mode]
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $constraints/feature_port.sdc
source $constraints/vector_port.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc

# With scan_mode high each reset reaches its flops straight from the pin, and the tester drives it
# like a scan pin, so recovery and removal are timed against the 25 MHz clocks
set core_clk_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_clk_outside -max [expr {0.5 * $core_clk_period}] [get_ports core_rst_n]
set_input_delay {*}$core_clk_outside -min 0 [get_ports core_rst_n]
set tap_tck_outside [at_mean_arrival tap_tck]
set_input_delay {*}$tap_tck_outside -max [expr {0.5 * $tap_tck_period}] [get_ports por_n]
set_input_delay {*}$tap_tck_outside -min 0 [get_ports por_n]
