# Gunnera-ROB

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Eight core-cluster ports deliver completions out of order, each
with a 6-bit sequence number in one of 512 order domains. Four hardened
reorder slices hold them in 8-slot windows of SRAM and release every domain's
descriptors in sequence to two egress ports, each with a 512-entry release
FIFO. Memory BIST and scan cover all 36 macros and every flip-flop. The design
is built in ASAP7 for 900 MHz at the SS corner.

![Routed top level](runs/rob_top_routed.png)

The picture shows the routed top (run layout-4): the four hardened slices
around the central spine, completions entering west and the FIFO macros at the
east end of the spine.

## Status

The design is **not signed off**. The slice's whole run with the
specification's macro power estimates gave SIGNOFF PASS (run slice-6 in
`runs/signoff.rst`), but that run's DRC sampled 36 of its 128 windows, and the
top's run (top-4) finds M4.W.3 markers inside every slice outline, which came
with the slice's wider M5 supply columns of layout-4. The top's run also
misses on 35 pins of one unbuffered net over the slew limit, on M5.AUX.3
markers in the spine, and on the static drop: the sign-off drop check loads
each slice at a single point (a fault of the check), and the project's own
check over the top's cells and macros reads 2.52% and 2.88% against 2.5% at
the eg0 FIFO macros. Each miss stands in `signoff/pending` with its figure.
Both
levels reach GDS, and `make handoff` writes GDS, LEF, Liberty (SS, TT, FF),
netlist, SPEF and SDC of each. The RTL is frozen at commit `2279138`; later
RTL changes need a reason from a report, a review or a failing test. The
figures below come from the runs named in each row, on the RTL of that commit.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice size | about 23,000 cells, 96 to 128 domains | 23,029 cells synthesized at 104 domains, 27,784 placed | synth-2, layout-4 |
| Top size | about 15,000 own cells | 18,560 synthesized, 29,689 placed | layout-4 |
| Whole engine | about 107,000 cells, 36 macros | 110,676 synthesized, 140,825 placed (hold and tree buffers), 36 macros | layout-4 |
| Core clock, slice | 1.111 ns, setup and hold at SS and FF in every mode | setup +43.1 ps, hold +15.9 ps | slice-6 |
| Core clock, flat | the same across both levels | func setup +7.0 ps (SS), hold +12.9 ps (FF) | flat timing, layout-4 |
| Egress rate | 2 descriptors per cycle (goal 1,980 per 1,000 cycles) | 2,000 per 1,000 cycles | top bench, runs workload and aligned |
| Idle latency | 14 cycles at most | 12 cycles | top bench, run latency |
| March over 36 macros | 4,000 cycles at most | 2,572 cycles | top bench, run bist |
| SLVT share | 28% of cells at most | 0.94% of the whole engine | layout-3 |
| Slice outline | 2:1, 54% starting utilization | 158.76 x 79.38 um, 53.4% | layout-2 |
| Top outline | 3:2, channels 12 um at most | 331.99 x 224.10 um (1.48:1), channels 10.15 um | layout-3 |
| Static IR drop | 0.5% slice, 2.5% top, with 4 and 6 mW per macro | slice 0.37%; top's own cells and macros 2.52% VDD, 2.88% VSS (miss) | slice-6, top-4 |
| Clock-pin slew | 60 ps at typical | 28.3 ps slice | slice-6 |
| Scan | every flop, 700 per chain at most | slice 6 chains of 666 to 667, top 7 of 691 and 1 of 97 | scan shift simulation, layout-4 |

Open items and their figures stand in `signoff/pending`. The locked limits
set the cell counts at twice the requirements' estimates, which is listed
there too. Records of the runs are in `runs/`, and the design review with the
test that covers each finding is in `doc/design_review.rst`.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan.rst` and `doc/bist.rst`: the scan pin map and the BIST map.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and the flow through global placement of the slice with an
equivalence proof, the early constraint check of both levels, and the
project's own floorplan, outline, threshold and reset checks, each with a bad
input that must fail. The last line counts the steps that passed and failed.

`make handoff` builds both levels to GDS with their views, `make signoff`
rebuilds everything and runs the sign-off of each level and the project's own
checks (scan shift, flat timing, clock report, floorplan, outline, threshold
share and the four-state reset check), and `make model` runs the protocol
models. None of these runs in CI. Build results go to
`build/`, which should be a link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Yosys and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
