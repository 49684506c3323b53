include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice_eco.json"

# the metal-only change on the released slice (eco/rob_slice.eco), from make eco-slice
[files]
synth = "build/eco/rob_slice/synth/rob_slice.v"
def = "build/eco/rob_slice/5_eco.def"
gds = "build/eco/rob_slice/6_final.gds"

# The change may move no cell and touch no pin, and its wires stay on M2 and M3 with the
# vias from M1 to M3. M4 to M6 carry the clock trunks, the long signal routes and the
# supply straps, whose timing and drop were signed off, so they and their vias are held.
[frozen]
start = "build/rob_slice/5_eco.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
reason = "metal-only change on the spares: cells, pins and outline as released, with M4 to M6 and their vias held"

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
