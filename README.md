# Gunnera-ROB

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Eight core-cluster ports deliver completions out of order, each
with a 6-bit sequence number in one of 512 order domains. Four hardened
reorder slices hold them in 8-slot windows of SRAM and release every domain's
descriptors in sequence to two egress ports, each with a 512-entry release
FIFO. Memory BIST and scan cover all 36 macros and every flip-flop. The design
is built in ASAP7 for 900 MHz at the SS corner.

![Routed top level](runs/rob_top_routed.png)

The picture shows the routed top of layout-7: the four hardened slices around
the central spine, completions entering west and the FIFO macros at the east
end of the spine.

## Status

Release 1.1 is declared at the commit that carries this text, and its layout
is layout-7. Against release 1.0 it cuts the top's placed standard cells from
28,607 to 24,714 and its hold cells from 4,733 to 1,135: each completion data
bit now drives its two capture entries through one delay cell, the cluster
port registers and the FIFO macros are clocked ahead of the rest, and hold
repair may use delay cells and pads only the ends that miss its margin
(`runs/cells.rst`). The slice did not change.

Release 1.1 is **not signed off**: the slice gives SIGNOFF PASS, and the top
gives SIGNOFF OPEN with every check passed but one. That one is the sign-off
command's static drop check, which feeds each hardened slice's whole current
into a single point at its centre (4.18 % on VSS at `u_slice1` against 2.5 %).
It stands in `signoff/pending` as a fault of the command, and the project's
own `make flat-ir`, which solves both levels' grids together, stands in and
passes. The release run of the command (`--release`) gives SIGNOFF PASS at the
slice and SIGNOFF FAIL at the top, on that open item alone. Every figure below
comes from run release-1.1, one `make signoff` from a clean checkout of commit
`d0e3ff6`, unless the row names another run; later commits of the release
change only documents, records and the pending list. The RTL is frozen at
commit `2279138`; later RTL changes need a reason from a report, a review or a
failing test.

| Release | Commit of its figures | Layout | rob_slice | rob_top | Release bars |
|---|---|---|---|---|---|
| 1.0 | `5cad25b` | layout-6 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.1 | `d0e3ff6` | layout-7 (slice as layout-6) | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice size | about 23,000 cells, 96 to 128 domains | 23,029 cells synthesized at 104 domains, 25,442 placed | release-1.1 |
| Top size | 18,600 own cells (plan, corrected from 15,000 for the FIFO head queues) | 18,562 synthesized, 24,714 placed (28,607 in release 1.0), 1,135 of them hold cells | release-1.1 |
| Whole engine | about 107,000 cells, 36 macros | 110,678 synthesized, 126,482 placed, 36 macros | release-1.1 |
| Core clock, each level | 1.111 ns, setup and hold at SS and FF in every mode | slice setup +35.0 ps, hold +16.1 ps; top +54.3 ps, +13.2 ps | release-1.1 |
| Core clock, flat | the same across both levels | every mode passes; worst setup +19.4 ps (SS), hold +15.1 ps (FF) | release-1.1, make flat-timing |
| Egress rate | 2 descriptors per cycle (goal 1,980 per 1,000 cycles) | 2,000 per 1,000 cycles | release-1.1, top bench |
| Idle latency | 14 cycles at most | 12 cycles | release-1.1, top bench |
| March over 36 macros | 4,000 cycles at most | 2,572 cycles, RTL bench and final netlists | release-1.1, make engine |
| SLVT share | 28% of cells at most | 1.01% of the whole engine | release-1.1, scripts/check_vt.py |
| Slice outline | 2:1, 54% starting utilization, at most 12,610 um2 | 158.76 x 79.38 um (12,602 um2), 53.4% | release-1.1 |
| Top outline | 3:2, channels 12 um at most, at most 74,850 um2 | 331.99 x 224.10 um (74,399 um2), channels 10.15 um | release-1.1 |
| Static IR drop | 3% per rail; 2.5% top, 0.5% slice | flat 1.78% VDD, 2.07% VSS; top grid 1.75%; inside a slice 0.40%; slice's own run 0.40% | release-1.1, make flat-ir |
| Clock-pin slew | 60 ps at typical | 26.8 ps slice, 24.3 ps top | release-1.1 |
| Power at TT, workload | none given; estimates for the macros | 277.3 mW, of which 268.2 mW in macros and 9.1 mW in the top's own cells (277.9 and 9.7 mW in release 1.0) | release-1.1 |
| DRC | no class beyond a stock block's | 0 judged markers in every draw: the slice's four on layout-6 (66 of 128 windows), the top's three on layout-7 (233 of 782) | release-1.1 and seeds, runs/drc_draws.rst |
| Scan | every flop, 700 per chain at most | slice 6 chains of 666 to 667, top 7 of 691 and 1 of 97, all 32 shifted through the engine | release-1.1, make engine |

Open items and their figures stand in `signoff/pending`. The records of the
runs are in `runs/` (`runs/cells.rst` for release 1.1's changes,
`runs/closure.rst` for release 1.0's, `runs/signoff.rst` for every sign-off
run), and the design review with the test that covers each finding is in
`doc/design_review.rst`.

Known weaknesses, each written down where it is measured: the SRAM views are
typical-only, so every figure through a macro is an estimate; 21 of the 632
main capture entries are reached through two cells of logic and have no delay
cell, so hold repair pads them after their multiplexer (review finding L1);
the port-register lead measures against a mean that is taken differently from
its registers' arrivals (L4), while the ECO stage's window check takes both
alike; the
flow's figures move with small changes of its inputs, by up to about 1,100
repair buffers at the top (`runs/cells.rst`); the DRC deck checks sampled
windows only (66 of the slice's 128 and 233 of the top's 782); the slice's
control mutants leave one survivor of 20 (the march clock gate held open) and the top's draws two (slice 1's done flag raised a
cycle early, and a bank's capture gate held open), none of which changes what
the ports show (`runs/mutants.rst`), while the top's mutant 96 is proved
equivalent; and the slice constraints' budget derivation assumes a top
register beside each slice pin, which the layout does not keep
(`doc/budgets.rst`), though flat timing passes every group.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan.rst` and `doc/bist.rst`: the scan pin map and the BIST map.
- `doc/budgets.rst`: the slice's partition budgets and the flat slack at
  each port group.
- `doc/handoff.rst`: the hand-off views, their make targets and layout run.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and the flow through global placement of
the slice with an equivalence proof, the early constraint check of both
levels, and the project's own floorplan (with the memory read-path rule),
GDS merge, outline, threshold and reset checks, each with a bad input that
must fail. The last line counts the steps that passed and failed.

`make handoff` builds both levels to GDS and writes the hand-off views
(`doc/handoff.rst`). `make signoff` rebuilds everything, runs the sign-off of
each level and then the project's own checks: scan shift, the clock report
at three corners, flat timing and the flat budgets, the flat static drop
(`make flat-ir`), the floorplan and read-path checks, outline, threshold
share, and the whole-engine netlist runs (march, scan shift and four-state
reset on the final netlists, `make engine`), each with its bad case.
The generated sections of `doc/budgets.rst` and `doc/bist.rst` are written
under `build/docs`, so that a run leaves the checkout as it was, and `make
docs` takes them into `doc/`. `make buffer-groups` counts the top's repair
buffers by the nets that they sit on. `make model` runs the protocol models.
None of these runs in CI. Build
results go to `build/`, which should be a link to a folder outside the
checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Yosys and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
