# Global routing capacity by layer

# Metal2 and Metal3 carry most pin access, and crowding them slows the
# detailed router far more than the capacity given up here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
