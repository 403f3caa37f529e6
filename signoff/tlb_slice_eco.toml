include = "signoff/tlb_slice_eco.limits.toml"
design = "designs/tlb_slice_eco.json"


# Release 1.3's routed layout as make rebuilds it is the ECO's start; the change is in metal and vias alone.
[frozen]
start = "build/flow/tlb_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the ECO's first build on release 1.3 touched (slice 195, top 79), times the slice's rip-up there
# (365 rerouted of 195 touched), times 1.5 for the repair buffers (doc/plan.rst, Nets rerouted).
[[goal]]
figure = "nets_rerouted"
max = 550

[files]
synth = "build/eco/synth/tlb_slice/tlb_slice.v"
def = "build/flow_eco/tlb_slice/final.def"
gds = "build/flow_eco/tlb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlb_slice_bist.sdc"]

# Port budgets of the slice, derived from the top's pipeline in the constraints notes.
[[timing.port]]
name = ["miss_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["miss_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 0.739]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.699]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained,cases=cases"
