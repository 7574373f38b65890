include = "signoff/smr.limits.toml"
design = "design.json"
# about 50,000 cells and seven SRAMs: the gate-level runs and the proofs need longer than the defaults
patience = 4

[vars]
final = "build/flow/results/asap7/smr/base/6_final"

[files]
synth = "build/flow/results/asap7/smr/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.pin_sampled"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches the core registers only through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.pin_sampled"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and reaches the APB registers only through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives both resets straight to the registers and holds them inactive during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.access_request", "u_regs.access_acknowledge", "u_regs.core_in_reset", "u_control.irq_level"]
reason = "request and acknowledge of the four-phase register handshake, the core's in-reset flag and the interrupt level, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_wdata"]
reason = "held in the bridge from the request until the acknowledge returns, and loaded into the register block only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "held in the register block from the read until the request falls, and loaded into apb_prdata only on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["apb_prdata[30]"]
reason = "no register has a field in bit 30 (the register map in doc/interface.rst), so the bit always reads zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the two low address bits select nothing, and no writable field reaches bit 30 or 31"
