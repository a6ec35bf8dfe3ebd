# Functional mode: traffic at full speed with the BIST engine idle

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
# The BIST engine holds every macro's BIST port idle outside a BIST run. The macros' Liberty conditions
# the BIST address, data and read-write checks on A_BIST_MEN and no arc on A_BIST_EN, so the strobe is held.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_MEN"]

source /opt/signoff/sdc.tcl
source $constraints/feature_port.sdc
source $constraints/vector_port.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
