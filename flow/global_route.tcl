# The platform holds back a quarter of the tracks on every layer. Global
# routing overflowed only at the inner corner of the L, where the cluster
# table feeds both sharing units, while the die used a quarter of its tracks,
# so the reserve is cut for routing. A tenth was enough until the M7 supply
# straps came in, which left one M2 edge beside bank A1 over by one track,
# so it is now a twentieth. Placement keeps the platform's value.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
