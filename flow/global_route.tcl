# Global route layers and capacity

# Keep a seventh of M2 and M3 back for the detailed router, against the
# platform's quarter. The quarter left small overflows on M2 over the whole
# core, where the detailed router still found room.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2-M3 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
