kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_elements_per_kcycle"
min = 7950

[[goal]]
figure = "bench_chunk_latency_cycles"
max = 21

# outline of revision A, from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 192810
