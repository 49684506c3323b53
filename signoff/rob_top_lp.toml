include = ["signoff/rob_top.limits.toml", "signoff/rob_top.bumps.toml"]
design = "designs/rob_top_lp.json"

# the low-power build's top: the 900 MHz part's top database kept, with the low-power slice
# inside (make lp-top)
[files]
synth = "build/lp/rob_top/synth/rob_top.v"
def = "build/lp/rob_top/5_eco.def"
gds = "build/lp/rob_top/6_final.gds"

# The top is the 900 MHz part's database, kept whole and copied byte for byte (make lp-top-kept
# compares the DEF, database and netlist), so it has no frozen table: sign-off refuses one whose
# start is the final layout itself. Only the slice's views and stream change.

# the power aim of the low-power build (the plan document, The low-power build)
[[goal]]
figure = "power_mw"
max = 267.5

# scan pins outside shift carry only the first and last flop of each chain, at the completion budget
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "rob_slice"
lef = "build/lp/rob_slice/views/rob_slice.lef"
gds = "build/lp/rob_slice/6_final.gds"
lib = { slow = "build/lp/rob_slice/views/rob_slice_ss.lib", typical = "build/lp/rob_slice/views/rob_slice_tt.lib", fast = "build/lp/rob_slice/views/rob_slice_ff.lib" }
report = "build/signoff/rob_slice_lp/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after the floorplan, and the chains are stitched after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous pins, each synchronised by two flops in its own clock domain"

# register front end handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.request*", "u_csr_front.acknowledge*", "u_reset_dist.centre_stage*"]
reason = "four-phase request and acknowledge levels, and the core reset seen by the register front end"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.field_write*", "u_csr_front.field_addr*", "u_csr_front.field_wdata*"]
reason = "request fields held on reg_clk from the start of an access until its handshake returns to zero"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.read_data_hold*"]
reason = "read data held on core_clk from the acknowledge until the next access"

# the specification's macro power estimates, added to each FIFO macro's own
[power.macro_mw]
fakeram_256x64 = 6.0

# two marches in a row and a core reset after them, clean and with a stuck macro; the copy patched
# by eco/bench.patch, which expects the ID of revision 0x02
[[extra_bench]]
top = "rob_top_march_twice_tb"
files = ["build/eco/tb/rob_top_march_twice_tb.sv"]
plusargs = ["+seed=1", "+seed=4 +bist_stuck=u_slice1.g_bank[6]", "+seed=2 +bist_stuck=u_fifo0.u_sram1"]

# revision 0x02 (doc/interface.rst, Revisions): the ID; every port's parity counter to 0xFFFF and
# held there, with writes at 0xFFFE and 0xFFFF on the edge of a count; CONFLICT in all four slices
[[extra_bench]]
top = "rob_top_revision_tb"
files = ["build/eco/tb/rob_model.sv", "build/eco/tb/rob_top_revision_tb.sv"]
plusargs = ["+test=id", "+test=conflict", "+test=parity"]

# a register access met by a core reset, swept over the reset's start, for reads and writes
[[extra_bench]]
top = "rob_top_csr_reset_tb"
files = ["tb/rob_top_csr_reset_tb.sv"]
plusargs = ["+test=read_sweep", "+test=write_sweep"]

# the egress merge under back-pressure: a port's backlog after it opens, random ready, and the
# first contested single free entry after a core reset
[[extra_bench]]
top = "rob_top_merge_tb"
files = ["tb/rob_top_merge_tb.sv"]
plusargs = ["+test=backlog", "+test=random_ready", "+test=reset_turn"]

# both egress ports held until their FIFOs fill: each slice's grants beyond them, then every
# descriptor's order and content once they open; the march's cycle count, twice
[[extra_bench]]
top = "rob_top_full_tb"
files = ["tb/rob_top_full_tb.sv"]
plusargs = ["+test=fifo_full", "+test=march_cycles"]
