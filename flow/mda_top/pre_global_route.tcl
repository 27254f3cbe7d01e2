# Global routing capacity by layer

# The top's rows are sparse beside the partitions' logic, and its wires are
# long buses through the channels and the south strip, which holds no cells.
# Metal2 and Metal3 therefore keep less in reserve for pin access here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
