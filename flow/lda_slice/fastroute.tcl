set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M4 carries no cell pin, and the pads of the rail stacks, the only shapes on its tracks in the core, are
# blockages that the global router subtracts itself. the platform's 25% left 8 or 9 of the 11 or 12 M4 tracks
# in a routing cell, and the corridor between the macro rows overflowed by one track at its strap columns.
# at 15% a cell keeps 10
set_global_routing_layer_adjustment M4 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
