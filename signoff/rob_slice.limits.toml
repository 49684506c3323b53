kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional and memory test
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# each slice releases one descriptor per cycle
[[goal]]
figure = "bench_slice_release_per_kcycle"
min = 990

# outline at 54% starting utilization of the frozen netlist, 2:1
[[goal]]
figure = "die_area_um2"
max = 12610
