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
# Scan is idle, so every flop takes its functional input and clock gates follow their functional enables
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

# Scan hops between clock domains carry nothing while scan_en is low, and the clocks are asynchronous
# here. The hop out of each lockup latch, and from scan_in into a flop off core_clk, is therefore
# bounded like a crossing.
set lockup_latches [all_registers -level_sensitive -cells]
set_max_delay -ignore_clock_latency $core_clk_period -from $lockup_latches
set_false_path -hold -from $lockup_latches
foreach capture {apb_pclk tap_tck} {
  set_max_delay -ignore_clock_latency [set ${capture}_period] -from [get_ports scan_in*] -to [get_clocks $capture]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks $capture]
}
