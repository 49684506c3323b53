# Gunnera-ROB

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Eight core-cluster ports deliver completions out of order, each
with a 6-bit sequence number in one of 512 order domains. Four hardened
reorder slices hold them in 8-slot windows of SRAM and release every domain's
descriptors in sequence to two egress ports, each with a 512-entry release
FIFO. Memory BIST and scan cover all 36 macros and every flip-flop. The design
is built in ASAP7 for 900 MHz at the SS corner.

![Routed top level](runs/rob_top_routed.png)

The picture shows the routed top of layout-8: the four hardened slices around
the central spine, completions entering west and the FIFO macros at the east
end of the spine.

## Status

Release 1.2 is declared at the commit that carries this text, and its layout
is layout-8. It adds spare cells to both levels for metal-only changes: 28
clusters in each slice and 54 at the top, each with every kind of spare and a
scan flop on a chain (`doc/plan.rst`, Spare cells; map in `doc/spares.rst`).
The ID register's revision byte now comes from kept tie cells, a change of the
RTL after the freeze made for this purpose. A scripted metal-only ECO stage
works on the released layouts through readable change files (`doc/eco.rst`),
and was rehearsed once at each level on a scratch copy (`runs/eco_rehearsal.rst`).
The review's findings L1 and L4 are fixed, and the register port inputs' hold
is counted in the flow from a reference that sign-off's choice cannot
undercut (`runs/cells.rst`). The top's pins stand where releases 1.0 and 1.1
put them, read from a pin file, since the pin placer had moved 882 of them
with the netlist (`runs/spares.rst`).

Release 1.2 is **not signed off**: the slice gives SIGNOFF PASS, and the top
gives SIGNOFF OPEN with every check passed but one. That one is the sign-off
command's static drop check, which feeds each hardened slice's whole current
into a single point at its centre (4.18 % on VSS at `u_slice1` against 2.5 %;
tried again in this release with the same result). It stands in
`signoff/pending` as a fault of the command, and the project's own
`make flat-ir`, which solves both levels' grids together, stands in and
passes. The release run of the command (`--release`) gives SIGNOFF PASS at the
slice and SIGNOFF FAIL at the top, on that open item alone. Every figure below
comes from run release-1.2, one `make signoff` from a clean checkout of commit
`43da5c4`, unless the row names another run; later commits of the release
change only the ECO stage and its cases, documents, records and the pending
list. The RTL was frozen at commit `2279138`; the revision ties are the one
change since, and the testbench is unchanged.

| Release | Commit of its figures | Layout | rob_slice | rob_top | Release bars |
|---|---|---|---|---|---|
| 1.0 | `5cad25b` | layout-6 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.1 | `d0e3ff6` | layout-7 (slice as layout-6) | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.2 | `43da5c4` | layout-8 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Spares | at least 1 % of each level's placed cells, 16 flops a level, every row position within 25 um of a cluster holding every kind | slice 420 cells in 28 clusters (1.51 % without the cluster ties), 28 flops, farthest row position 21.7 um; top 810 in 54 (2.94 %), 54 flops, 22.6 um | release-1.2, make check-spares |
| Slice size | about 23,000 cells, 96 to 128 domains; 26,000 placed at most without spares | 23,029 cells synthesized at 104 domains, 25,523 placed without spares (25,943 with) | release-1.2 |
| Top size | 18,600 own cells (plan); 25,000 placed at most without spares, 1,500 hold cells at most | 18,568 synthesized, 24,940 placed without spares (25,750 with), 1,208 hold cells | release-1.2 |
| Whole engine | about 107,000 cells, 36 macros | 110,684 synthesized, 129,522 placed (2,490 of them spares), 36 macros | release-1.2 |
| Core clock, each level | 1.111 ns, setup and hold at SS and FF in every mode, within 5 ps of release 1.1 | slice setup +34.0 ps, hold +15.6 ps (35.0, 16.1 in 1.1); top +51.2 ps, +14.3 ps (54.3, 13.2) | release-1.2 |
| Core clock, flat | the same across both levels | every mode passes; worst setup +23.6 ps (SS), hold +15.2 ps (FF) (19.4, 15.1 in 1.1) | release-1.2, make flat-timing |
| Egress rate | 2 descriptors per cycle (goal 1,980 per 1,000 cycles) | 2,000 per 1,000 cycles | release-1.2, top bench |
| Idle latency | 14 cycles at most | 12 cycles | release-1.2, top bench |
| March over 36 macros | 4,000 cycles at most | 2,572 cycles, RTL bench and final netlists | release-1.2, make engine |
| SLVT share | 28% of cells at most | 1.18% of the whole engine | release-1.2, scripts/check_vt.py |
| Slice outline | 2:1, 54% starting utilization, at most 12,610 um2 | 158.76 x 79.38 um (12,602 um2), 53.4%, unchanged | release-1.2 |
| Top outline | 3:2, channels 12 um at most, at most 74,850 um2 | 331.99 x 224.10 um (74,399 um2), channels 10.15 um, unchanged, pins as in 1.1 | release-1.2 |
| Static IR drop | 3% per rail; 2.5% top, 0.5% slice | flat 1.86% VDD, 2.07% VSS; top grid 1.75%; inside a slice 0.40% | release-1.2, make flat-ir |
| Clock-pin slew | 60 ps at typical | 28.1 ps slice, 25.0 ps top | release-1.2 |
| Power at TT, workload | none given; estimates for the macros | 278.0 mW, of which 268.5 mW in macros and slices and 9.5 mW in the top's own cells (277.3, 268.2 and 9.1 mW in release 1.1) | release-1.2 |
| DRC | no class beyond a stock block's | 0 judged markers in every draw of layout-8: the slice's two (51 of 128 windows), the top's two (199 of 782) | release-1.2 and seeds, runs/drc_draws.rst |
| Scan | every flop, 700 per chain at most | slice 6 chains of 671, top 7 of 698 to 699 and 1 of 97, all 32 shifted through the engine | release-1.2, make engine |
| Metal-only ECO | frozen check and timing in every mode at SS and FF on a rehearsal at each level | both levels: frozen (V3 and above held), routing, DRC, LVS and timing in every mode at SS and FF pass, equivalence with the patched RTL's synthesis passes, every chain shifts; worst slack unchanged but for the top's setup, 51.2 to 51.5 ps | runs/eco_rehearsal.rst |

Open items and their figures stand in `signoff/pending`. The records of the
runs are in `runs/` (`runs/spares.rst` and `runs/eco_rehearsal.rst` for
release 1.2, `runs/cells.rst` for releases 1.1 and 1.2, `runs/closure.rst` for
release 1.0, `runs/signoff.rst` for every sign-off run), and the design review
with the test that covers each finding is in `doc/design_review.rst`.

Known weaknesses, each written down where it is measured: the SRAM views are
typical-only, so every figure through a macro is an estimate; the flow's
figures move with small changes of its inputs, by up to about 1,100 repair
buffers at the top and by 30 ps of the top's setup between two candidates of
this release (`runs/spares.rst`), so the top's ECO stage now repairs setup to
50 ps; the top's placed cells without spares stand 60 cells under the 25,000
of the target; the DRC deck checks sampled windows only; a change file names
cells and scan neighbours of one layout and must be checked against the
layout it is applied to, for which the stage's scan shift and the equivalence
check are the evidence (`runs/eco_rehearsal.rst`); used spares fail
`make check-spares`, which judges a release's layouts only; the slice's
control mutants leave one survivor of 20 (the march clock gate held open) and
the top's draws two (slice 1's done flag raised a cycle early, and a bank's
capture gate held open), none of which changes what the ports show
(`runs/mutants.rst`), while the top's mutants 8 and 96 are proved equivalent; and the
slice constraints' budget derivation assumes a top register beside each slice
pin, which the layout does not keep (`doc/budgets.rst`), though flat timing
passes every group.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan.rst`, `doc/bist.rst` and `doc/spares.rst`: the scan pin map, the
  BIST map and the spare map.
- `doc/eco.rst`: the metal-only ECO stage, its change files and layers.
- `doc/budgets.rst`: the slice's partition budgets and the flat slack at
  each port group.
- `doc/handoff.rst`: the hand-off views, their make targets and layout run.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and the flow through global placement of
the slice with an equivalence proof, the early constraint check of both
levels, and the project's own spare check of the placed slice, floorplan
(with the memory read-path rule), GDS merge, outline, threshold and reset
checks, each with a bad input that must fail. The last line counts the steps
that passed and failed.

`make handoff` builds both levels to GDS and writes the hand-off views
(`doc/handoff.rst`). `make signoff` rebuilds everything, runs the sign-off of
each level and then the project's own checks: scan shift, the clock report
at three corners, flat timing and the flat budgets, the flat static drop
(`make flat-ir`), the floorplan and read-path checks, outline, threshold
share, the spare check (`make check-spares`, `make spare-cases`), and the
whole-engine netlist runs (march, scan shift and four-state reset on the final
netlists, `make engine`), each with its bad case.
The generated sections of `doc/budgets.rst` and `doc/bist.rst` and the spare
map are written under `build/docs`, so that a run leaves the checkout as it
was, and `make docs` takes them into `doc/`. The metal-only ECO stage runs on
a built release with `make eco-metal-slice eco-metal-top`, `make
eco-scan-shift` and `make eco-signoff-slice eco-signoff-top`, and `make
eco-cases` shows the stage refusing bad change files (`doc/eco.rst`). `make buffer-groups` counts the top's repair
buffers by the nets that they sit on. `make model` runs the protocol models.
None of these runs in CI. Build
results go to `build/`, which should be a link to a folder outside the
checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Yosys and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
