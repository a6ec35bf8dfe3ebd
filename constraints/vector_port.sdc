# Vector output, m_axis on the east edge

set vector_budget [expr {0.45 * $core_clk_period}]
set vector_inputs [get_ports m_axis_tready]
set vector_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set core_clk_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_clk_outside -max $vector_budget $vector_inputs
set_input_delay {*}$core_clk_outside -min 0 $vector_inputs
set_output_delay {*}$core_clk_outside -max $vector_budget $vector_outputs
set_output_delay {*}$core_clk_outside -min 0 $vector_outputs
