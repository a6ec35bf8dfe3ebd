# Drive, load and design rules at every port

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Limits of the slow Liberty
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]
