# global routing capacity by layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M6 is the only horizontal layer over the banks, and the detailed router has cleared every overflow that
# the stock adjustment left there, so M6 keeps more of its tracks
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
