include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/synth/rob_slice.v"
def = "build/rob_slice/5_eco.def"
gds = "build/rob_slice/6_final.gds"

# partition budgets, as the slice constraints derive them from the top floorplan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after the floorplan, and the chains are stitched after placement"

# the specification's macro power estimates, added to each bank's own
[power]
macro_mw.fakeram7_128x64 = 4.0

# revision 0x02: STICKY bit 4 CONFLICT at exact edges (sweeps over one forced conflict) and under
# colliding traffic with clears and a core reset
[[extra_bench]]
top = "rob_slice_revision_tb"
files = ["build/eco/tb/rob_model.sv", "build/eco/tb/rob_slice_revision_tb.sv"]
plusargs = ["+test=edges", "+test=traffic"]

# a sticky bit's event against a clear of its own counter, swept over the edges, idle and under traffic
[[extra_bench]]
top = "rob_slice_sticky_tb"
files = ["tb/rob_slice_sticky_tb.sv"]
plusargs = ["+test=clear_sweep", "+test=traffic"]

# every domain, sticky bit, counter and the wait status moved away from reset and then reset,
# idle and at random points in traffic
[[extra_bench]]
top = "rob_slice_reset_tb"
files = ["tb/rob_slice_reset_tb.sv"]
plusargs = ["+test=every_domain", "+test=reset_in_traffic"]

# the lost sticky bit put back must fail the sticky bench
[[fault]]
patch = "tests/cases/faults/sticky_lost.patch"
command = "make fault-bench FAULT_BENCH=rob_slice_sticky_tb"
says = "FAULT BENCHES FAIL: rob_slice_sticky_tb did not pass on the RTL"
