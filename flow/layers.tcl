# Signal layers and placement-time capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A flat, mild adjustment here, because the placer reads it too and a
# steep one would inflate the cells. route.tcl sets the real ones.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
