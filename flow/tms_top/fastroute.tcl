# global routing capacity by layer
# M4 and M6 carry the spine's buses and no cell pins. Detailed routing of the first routed top filled 84% of the
# M4 tracks at the busiest cut and routed clean, so their reserve is 15%; the other layers keep the platform's
# 25%, M2 for the cells' pins.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
