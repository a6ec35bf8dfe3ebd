# Global-route capacity by layer

# The memories leave Metal2 and Metal4 the only vertical layers outside the
# macro block, and between the channels the 60 um column gap is the only
# vertical way across the middle of the die. The usual steep cut on Metal2
# (0.65) hid free tracks there, so every layer keeps most of its capacity.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
