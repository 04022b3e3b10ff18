# clock nets route on M4 to M7, whose resistance per micron is half that of M2 and M3, which is also the wire
# that the tree was built for
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

