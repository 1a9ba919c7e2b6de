# The platform holds back a quarter of the tracks on every layer. Global
# routing overflowed only at the inner corner of the L, where the wires
# between the west column and the SE quarter turn, while the die used a
# quarter of its tracks, so the reserve was cut to a tenth and then a
# twentieth. At a = 81.6 um, and with hold repaired to 15 ps before detailed
# routing, single edges just west of the notch's corner still came out a
# track over on M2, M4, M5 or M7 while those layers used 14 to 31% of their
# tracks, so routing keeps every track there. Placement keeps the platform's
# value.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
