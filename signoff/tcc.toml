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
