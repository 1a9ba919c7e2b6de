# Timing exceptions shared by every mode. Nothing else in the design has one,
# the stall paths included.

# The holding register, the update toggle and the ring reset state cross into
# the core. The toggle and reset state go through two-stage synchronisers and
# the core copies the holding register at least two core cycles after the
# toggle, so one core period bounds all three and no hold check applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The reset pins are asynchronous and only feed their own two-stage reset
# synchroniser, so each is bounded by one period of its clock with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
