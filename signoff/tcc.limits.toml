# TCC block: limits from the specification
kind = "block"
kit = "asap7"

# planned size, taken as a ceiling of twice the 50,000-cell estimate
cells = 100000

# sign-off corners: SS 0.63 V 100 C for setup, SS and FF for hold
[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[limits]
ir_drop_pct = 3

# M8 and M9 carry supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at the slow corner, 3 mW for each register-file macro
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.0 }

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "ring"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "ring"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# cell stream, region router on the far side
[[timing.port]]
name = "cell_*"
modes = ["func", "ring"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# cluster stream, sorter adjacent
[[timing.port]]
name = "clus_*"
modes = ["func", "ring"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func", "ring"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports outside shift: scan_en is held low and the tester holds the
# chain heads still, so no outside delay is claimed on them
[[timing.port]]
name = "scan_in*"
modes = ["func", "ring"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "ring"]
output_ns = [0.0, 0.0]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput: one region every 2,700 cycles at eight lanes, scaled by the lane count
[[goal]]
figure = "region_cycles_at_8_lanes"
value = "bench_region_cycles * bench_lanes / 8"
max = 2700

# outline: the L's 3:2 bounding box, fixed at RTL freeze from 54% utilisation over the L
[[goal]]
figure = "die_area_um2"
max = 40344
