# BIST mode: the march on every macro's BIST port at full speed, then the sweep

set core_clk_period 8.51
set apb_pclk_period 20.0
set tap_tck_period 40.0
set tdo_edge fall
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc
source $constraints/boundary.sdc

# Scan is off, so the reset synchronizers are in use and the TDO clock mux selects the inverted tap_tck
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $constraints/feature_port.sdc
source $constraints/vector_port.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
