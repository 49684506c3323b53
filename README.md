# Gunnera-ROB

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Eight core-cluster ports deliver completions out of order, each
with a 6-bit sequence number in one of 512 order domains. Four hardened
reorder slices hold them in 8-slot windows of SRAM and release every domain's
descriptors in sequence to two egress ports, each with a 512-entry release
FIFO. Memory BIST and scan cover all 36 macros and every flip-flop. The design
is built in ASAP7 for 900 MHz at the SS corner.

![Placed top level](runs/rob_top_placed.png)

The picture shows the placed top (run place-2): the four slices around the
central spine, completions entering west and the FIFO macros at the east end.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on their floorplans, with scan flip-flops and clock gates. Clock
trees, routing, GDS and the whole sign-off runs are open. The figures below
come from commit `COMMIT` unless a row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice size | about 23,000 cells, 96 to 128 domains | 23,029 cells at 104 domains | synth-2 |
| Top size | about 15,000 own cells | 19,058 own cells | synth-2 |
| Core clock, slice | 1.111 ns at SS | placed WNS +90.9 ps, ideal clocks | place-2 |
| Core clock, top | 1.111 ns at SS | placed WNS +51.0 ps, ideal clocks | place-2 |
| Egress rate | 2 descriptors per cycle (goal 1,980 per 1,000 cycles) | 2,000 per 1,000 cycles | top bench, runs workload and aligned |
| Idle latency | 14 cycles at most | 12 cycles | top bench, run latency |
| March over 36 macros | 4,000 cycles at most | 2,572 cycles | top bench, run bist |
| SLVT share | 28% of cells at most | 0.4% (slice), 1.1% (top) | place-2 |
| Slice outline | 2:1, 54% starting utilization | 158.76 x 79.38 um, 53.5% | place-2 |
| Top outline | 3:2, channels 12 um at most | 331.99 x 224.10 um, channels 10.37 um | place-2 |
| Setup and hold at SS and FF, every mode | no violation | not run | |
| Static IR drop | 0.5% slice, 2.5% top | not run | |
| Scan | every flop, 700 per chain at most | flops swapped, chains not stitched | |

Open items stand in `signoff/pending`. The records of the runs are in
`runs/`, and the design review with the test that covers each finding is in
`doc/design_review.rst`.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and the flow through global placement of the slice with an
equivalence proof, the early constraint check of both levels, and the
project's own floorplan, outline, threshold and reset checks, each with a bad
input that must fail. The last line counts the steps that passed and failed.

`make slice` and `make top` build each level through placement, and
`make model` runs the protocol models (outside CI). Build results go to
`build/`, which should be a link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Yosys and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
