include = "signoff/smr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/smr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/smr/base/6_final.odb"
gds = "build/flow/results/asap7/smr/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
