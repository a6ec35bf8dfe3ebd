# Placement and routing: functional periods with scan_en and scan_mode free, so shift paths get hold repair

set core_clk_period 8.51
set apb_pclk_period 20.0
set tap_tck_period 40.0
set tdo_edge fall
set constraints [file dirname [file normalize [info script]]]

# The flow reads a copy of this file from its results folder, where the shared files are missing
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file normalize $::env(DESIGN_DIR)/../constraints]
}

source $constraints/clocks.sdc
source $constraints/boundary.sdc

# Hold at the memory inputs
# After global routing the flow reads hold at the memory inputs up to 0.13 ns better than sign-off's
# extraction of the routed layout, because each input's long net spans its column of memories. At
# other endpoints that repair stops on, the flow is within 0.1 ns. The memories' clock pins, the BIST
# port's included, therefore get 0.1 ns more hold uncertainty than the clock, so that repair leaves
# its larger margin at the memory inputs alone. Setup keeps the clock's uncertainty.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] \
  -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.15 $memory_clock_pins

# scan_mode stays free, but tap_tdo is timed from the falling edge as in functional use. The TDO clock
# mux is therefore held on the inverted tap_tck, or a scan launch on the rising edge would fail that budget.
set_case_analysis 0 [get_pins u_tap.u_tdo_clock_mux.u_cell/S]

source /opt/signoff/sdc.tcl
source $constraints/feature_port.sdc
source $constraints/vector_port.sdc
source $constraints/apb.sdc
source $constraints/tap.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc

# Scan hops between clock domains, and the scan pins into flops off core_clk, are bounded like a
# crossing, because the periods here are the functional ones and the clocks are asynchronous. Scan
# shift times the hops at its common 25 MHz.
set lockup_latches [all_registers -level_sensitive -cells]
set_max_delay -ignore_clock_latency $core_clk_period -from $lockup_latches
set_false_path -hold -from $lockup_latches
foreach capture {apb_pclk tap_tck} {
  set_max_delay -ignore_clock_latency [set ${capture}_period] -from $scan_inputs -to [get_clocks $capture]
  set_false_path -hold -from $scan_inputs -to [get_clocks $capture]
}

# With scan_mode free each reset also reaches its flops straight from the pin. That leg keeps the
# functional bound, so the reset tree is still built to meet one period.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $tap_tck_period -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
