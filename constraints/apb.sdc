# APB on apb_pclk, south edge

# apb_presetn is timed as an APB input, since the bus master releases it on apb_pclk
set apb_budget [expr {0.5 * $apb_pclk_period}]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_pclk_outside [at_mean_arrival apb_pclk]

set_input_delay {*}$apb_pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_pclk_outside -min 0 $apb_inputs
set_output_delay {*}$apb_pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_pclk_outside -min 0 $apb_outputs
