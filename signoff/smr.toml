include = "signoff/smr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/smr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/smr/base/6_final.odb"
gds = "build/flow/results/asap7/smr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/smr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/smr.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fe_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ldpc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
