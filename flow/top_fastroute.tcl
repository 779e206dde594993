# Global route layers and capacity of the top

# Derate every layer by 20% rather than the platform's 25%. On the routed
# slice's abstract, whose own wires close most of M2 to M6 over the
# slices, the beat link's nets to the east column ended the pass's first
# global route with 12 overflowed edges in the 5 um gap between the
# keep-out and u_slice2 (capacity 24, usage 25).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
