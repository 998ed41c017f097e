# Global-route capacity per layer. The banks block M1 to M4, so over each
# bank column M6 alone carries the spine's buses across, and it keeps less
# in reserve than the platform's flat 0.25 (at 0.25 it overflowed there by
# one track in 115 places). Set here, ahead of global routing only, so that
# the placer does not inflate the cells for it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
