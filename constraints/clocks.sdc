# Clocks and derates shared by every mode. The mode file sets core_period and
# ring_period (ps) before sourcing this.

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get 10% each
# way instead of the 5% above. The derate is on cell delays alone: their own
# setup and hold checks stay as the typical view gives them.
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
