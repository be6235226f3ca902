kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the macro's Liberty gives about 3.0 mW at the workload's full load, and
# this brings each SRAM to the 3.5 mW of the specification
macro_mw.fakeram_256x64 = 0.5

# outline at 52% slice utilization, from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 17523
