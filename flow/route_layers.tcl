# signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity kept back per layer. Metal2 is crowded by cell pins and macro pin escapes, so
# it keeps the most; this also halves the detailed router's run time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
