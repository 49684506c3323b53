kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional and memory test
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# register port clock, asynchronous to core_clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# completion ports, clusters adjacent
[[timing.port]]
name = "cpl*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# egress ports, 65% of the period
[[timing.port]]
name = "eg*"
modes = ["func", "bist"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# register port, 40% of reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained egress, two descriptors per cycle
[[goal]]
figure = "bench_egress_per_kcycle"
min = 1980

# idle in-order latency, transfer to transfer
[[goal]]
figure = "bench_latency_cycles"
max = 14

# march test over all macros
[[goal]]
figure = "bench_bist_cycles"
max = 4000

# frozen outline of the 512-domain top: 340.632 x 226.260 um, 3:2, slices 2x2 around the spine, plain channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 77100
