# Feature input, s_axis on the west edge

# The saliency unit takes 65% of the period, counted from the edge at the core_clk pin,
# so the early clock branch to the intake register and the ready flop must fit in the rest
set feature_budget [expr {0.65 * $core_clk_period}]
set feature_inputs [get_ports {s_axis_tdata* s_axis_tvalid}]
set feature_outputs [get_ports s_axis_tready]

set_input_delay -clock core_clk -max $feature_budget $feature_inputs
set_input_delay -clock core_clk -min 0 $feature_inputs
set_output_delay -clock core_clk -max $feature_budget $feature_outputs
set_output_delay -clock core_clk -min 0 $feature_outputs
