# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# With the platform's flat 0.25, global route put most guides on M2 and M3, and the detailed router met
# 38,000 violations, three in four of them on M2 where it also reaches the cell pins. M2 and M3 keep
# room for pin access here, and the upper layers, which were a third full, take the rest.
set_global_routing_layer_adjustment M2 0.75
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1
