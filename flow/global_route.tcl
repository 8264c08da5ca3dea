# routing resources
# The trial global route put 46% of M2 and 42% of M3 in use and under 10% of M6 and M7, with no overflow. M2
# and M3 keep more room for pin access in detailed routing, which moves long wires up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -clock M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
