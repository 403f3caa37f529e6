kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lk*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
load_ff = 4.0

[[timing.port]]
name = ["miss_*", "fill_*", "inv_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff = 10.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 4000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Top outline from the partition outline at RTL freeze: 735.534 x 299.16 um, about 2.5:1
[[goal]]
figure = "die_area_um2"
min = 215600
max = 224500

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.4
max = 2.6
