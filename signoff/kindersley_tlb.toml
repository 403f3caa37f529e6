include = "signoff/kindersley_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kindersley_tlb/kindersley_tlb.v"
def = "build/flow/kindersley_tlb/final.def"
gds = "build/flow/kindersley_tlb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kindersley_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kindersley_tlb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kindersley_tlb_bist.sdc"]

# Scan outputs are cut by a false path outside shift; this budget only names their output delay there.
[[timing.port]]
name = ["scan_out"]
modes = ["func", "bist"]
output_ns = [0.0, 0.450]

[[macro]]
name = "tlb_slice"
lef = "build/flow/tlb_slice/tlb_slice.lef"
gds = "build/flow/tlb_slice/final.gds"
lib = { slow = "build/flow/tlb_slice/tlb_slice_slow.lib", typical = "build/flow/tlb_slice/tlb_slice_typical.lib", fast = "build/flow/tlb_slice/tlb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each entering its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes both reset pins around their synchronizers, and the tester holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.xfer_req_q*"]
reason = "four-phase request level, held on the register side until the core acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_sync.write_q*", "u_reg_port_sync.index_q*", "u_reg_port_sync.wdata_q*"]
reason = "command loaded at the start of an access and held until its acknowledge has fallen; the core reads it only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sync.xfer_ack_q*"]
reason = "four-phase acknowledge level from the core side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_sync.core_rdata_q*"]
reason = "read data loaded with the core acknowledge and held until the next access; the register side takes it only behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained"
