# Top global routing layers

# Reserve less of Metal2 and Metal3 than in the partition
# With the partition's 0.65 and 0.5, global routing of the top did not clear
# its overflow in 30 rounds. The top's cells are sparse except in the band,
# where every partition pin meets its register and antenna cell.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
