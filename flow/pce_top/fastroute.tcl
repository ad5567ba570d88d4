# Top global routing layers

# Reserve less of each layer than in the partition
# With the partition's 0.65 and 0.5, global routing of the top did not clear
# its overflow in 30 rounds. With 0.3 on Metal2 and Metal3 and the 220 um
# band, about 1,000 gcells still overflowed along the south edge of the
# north memory pair (runs/top_floorplan.rst). With 0.2 and 0.1, and the
# TopMetal1 tracks 3.28 um apart, about 80 were left in one row of gcells
# there after 60 rounds (top_route_4). The top's cells are sparse except in
# the band.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
