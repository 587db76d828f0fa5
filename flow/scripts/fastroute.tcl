# GLOBAL ROUTING CAPACITY
# Metal2 and Metal3 carry the cells' pin access, so the router sees less of them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires on the three upper layers, at about half the resistance per micron of Metal2
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)
