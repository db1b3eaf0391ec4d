# Router reserves, the same at global route of the placed design and of the routed one.
# Metal2 carries the cells' pin access, so it gets the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
