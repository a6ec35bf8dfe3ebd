# Scan capture: one functional clock cycle at 25 MHz between shifts

set core_clk_period 40.0
set apb_pclk_period 40.0
set tap_tck_period 40.0
set tdo_edge rise
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc
source $constraints/boundary.sdc

# Scan mode bypasses the reset synchronizers and clocks the TDO flop on the uninverted tap_tck
set_case_analysis 1 [get_ports scan_mode]
# Capture: flops take their functional inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $constraints/feature_port.sdc
source $constraints/vector_port.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
