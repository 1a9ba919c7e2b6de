include = "signoff/tcc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tcc.v"
def = "build/flow/results/asap7/tcc/base/6_final.def"
gds = "build/flow/results/asap7/tcc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcc_func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/tcc_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan, swapped in after the floorplan and stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched by location after the first placement"

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.reset_sync_stage1"]
reason = "core reset pin, synchronised in assertion and release by two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.reset_sync_stage1"]
reason = "ring reset pin, synchronised in assertion and release by two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle"]
reason = "update toggle, a level that flips once per update, two core_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.reset_sync_stage2"]
reason = "ring reset state as a level into the core, two core_clk stages, so that a ring reset never looks like an update"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
to = ["u_ctrl.pending"]
reason = "holding register, loaded by the ring at the same edge that flips the update toggle and then held for at least one ring cycle (10 ns). The core copies it at least two core cycles after the synchronised toggle changes, and also once after a core reset with no toggle change (the reload from the holding register); a reload that meets an update is copied again when the toggle arrives, long before a region can start"
