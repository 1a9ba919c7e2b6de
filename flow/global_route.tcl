# The platform holds back a quarter of the tracks on every layer. Global
# routing overflowed only at the inner corner of the L, where the cluster
# table feeds both sharing units, while the die used a quarter of its tracks,
# so the reserve is cut to a tenth for routing. Placement keeps the
# platform's value.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
