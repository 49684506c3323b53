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
end of the spine. The change of revision 0x02 is drawn in
`runs/rob_top_eco.png` and `runs/rob_slice_eco.png` (its new nets around the
spares that it uses).

## Status

Release 1.3 is declared at the commit that carries this text. It is revision
0x02 of the engine: a change of metal alone on the base layers of layout-8
(release 1.2), made on the spare cells with the scripted ECO stage and signed
off whole. Revision 0x02 makes each `PARITY_COUNT[i]` hold at 0xFFFF instead
of wrapping, gives each slice's `STICKY` register bit 4 `CONFLICT`, set by
every bank conflict, and reads `ID` 0x524F_4202 (`doc/interface.rst`,
Revisions). The change files (`eco/rob_top.eco`, `eco/rob_slice.eco`) use 22
spares in six clusters of the top and 8 in one cluster of the slice, which
serves all four instances. Cells, pins, pin order, outline, clock tree and
every shape from V3 up are as released (the frozen check, each count named).
The record is `runs/eco_change.rst`; the review of the change is in
`doc/design_review.rst` (M1 to M5, F1, O1).

Release 1.3 is **not signed off**: the changed slice gives SIGNOFF PASS, and
the changed top gives SIGNOFF OPEN with every check passed but one. That one
is, as in every release, the sign-off command's static drop check, which
feeds each hardened slice's whole current into a single point at its centre
(4.18 % on VSS at `u_slice1` against 2.5 %, the same at the released top in
the same run; tried again). It stands in `signoff/pending` under both top
configurations as a fault of the command, and the project's own flat drop
(`make flat-ir`, `make eco-flat-ir`), which solves both levels' grids
together, stands in and passes. The release run of the command (`--release`)
gives SIGNOFF PASS at the changed slice and SIGNOFF FAIL at the changed top,
on that open item alone. Every figure below comes from run release-1.3, one
`make signoff` from a clean checkout of commit `2e3141e`, which rebuilt
layout-8 to the byte, signed it off as before and then made and signed off
the change, unless the row names another run; later commits change only
documents, records, the pending list, the list of generated documents that
`make docs` copies, and a picture target (`make eco-images`) with its
pictures, none of which the run reads. The released RTL, constraints and
flow are those of release 1.2; the change's RTL, model and bench changes are
patches in `eco/` applied to a copy, and the locked testbench is unchanged.

| Release | Commit of its figures | Layout | rob_slice | rob_top | Release bars |
|---|---|---|---|---|---|
| 1.0 | `5cad25b` | layout-6 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.1 | `d0e3ff6` | layout-7 (slice as layout-6) | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.2 | `43da5c4` | layout-8 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.3 (revision 0x02) | `2e3141e` | layout-8 base layers, metal change | SIGNOFF PASS (rob_slice_eco) | SIGNOFF OPEN (rob_top_eco; ir, a fault of the command) | slice PASS, top FAIL on ir |

In run release-1.3 the base layout-8 was signed off again beside the change:
rob_slice SIGNOFF PASS (28 passed), rob_top SIGNOFF OPEN on ir alone (28
passed), as in run release-1.2.

| Target | Requirement | Revision 0x02 (run release-1.3) | Base, layout-8 |
|---|---|---|---|
| Change made in metal | base layers, placement, pins, pin order, outline, ports and clock tree kept; V3 and above held | frozen check passes at both levels; cells added, removed, resized, moved: slice 0, 0, 0, 0, top 5 (the spare ties connected for the first time), 0, 0, 0; nets rerouted 17 and 55, each named (`make eco-nets`); LEF abstracts identical | |
| Equivalence | changed layouts equal to the patched RTL's synthesis | PASS at both levels (sign-off equiv, 6 of 6 each) | |
| Function | the change's benches pass on the patched RTL and fail on the released one; released benches fail only where 0x02 differs | 5 runs pass and 5 fail as they must (`make eco-bench`); released benches fail only on `ID` and `STICKY` bit 4 (`runs/eco_change.rst`) | |
| Core clock, each level | setup and hold at SS and FF in every mode, no margin more than 5 ps below release 1.2's or under 10 ps | slice setup +33.9 ps, hold +15.6 ps; top +51.4 ps, +14.3 ps | slice 34.0, 15.6; top 51.2, 14.3 |
| Core clock, flat | the same across both changed levels | every mode passes; worst setup +23.6 ps (SS), hold +15.2 ps (FF) | 23.6, 15.2 |
| Changed paths | slack read at SS and FF in every mode | gate enables at least 85.1 ps setup, 99.7 ps hold; new flop 121.1 / 50.3 ps; read data of bit 4 350.7 / 51.3 ps (`make eco-changed-paths`) | enables 555.4 ps setup before |
| Spares | every spare not named in the change files free; named ones used as named | check passes at both levels; free slice 412 of 420, top 788 of 810 (`make eco-check-spares`, map in `doc/spares_eco.rst`) | slice 420, top 810 |
| Whole engine | march within 4,000 cycles, every chain shifts, reset known | 2,572 cycles; 32 chains; reset passes with the 4 new flops and the 128 counter registers watched (`make eco-engine`) | 2,572 cycles |
| Static IR drop | 3% per rail; 2.5% top, 0.5% slice | flat 1.85% VDD, 2.07% VSS; top grid 1.75% at the slices' pins; inside a slice 0.40% (`make eco-flat-ir`) | 1.86% VDD, 2.07% VSS |
| Power at TT, workload | before and after | 277.9 mW, of which 268.5 mW in macros and slices and 9.4 mW in the top's own cells; a slice 58.57 mW | 278.0, 268.5, 9.5 mW; a slice 58.57 mW |
| Coverage and mutants | sign-off bars on the changed RTL | slice lines 100 %, branches 99.5 %, mutants 30 of 30, control 19 of 20; top lines 100 %, branches 99.7 %, mutants 29 of 30 and control 19 of 20 (one more of each proved equivalent); survivors as in release 1.2 | |
| DRC | no class beyond a stock block's | 0 judged markers in the sign-off draw of each changed level (slice 36 of 128 windows, top 157 of 782) | 0 in layout-8's draws (slice 51 of 128, top 199 of 782, runs/drc_draws.rst) |
| Slice and top size, outline, scan | unchanged by a metal change | 25,943 and 25,750 placed cells, outlines 158.76 x 79.38 and 331.99 x 224.10 um, chains as released | the same |

Open items and their figures stand in `signoff/pending`. The records of the
runs are in `runs/` (`runs/eco_change.rst` for release 1.3,
`runs/spares.rst` and `runs/eco_rehearsal.rst` for release 1.2,
`runs/cells.rst` for releases 1.1 and 1.2, `runs/closure.rst` for release
1.0, `runs/signoff.rst` for every sign-off run), and the design review with
the test that covers each finding is in `doc/design_review.rst`.

Known weaknesses, each written down where it is measured: the SRAM views are
typical-only, so every figure through a macro is an estimate; the DRC deck
checks sampled windows only; the flow's figures move with small changes of
its inputs (`runs/spares.rst`), which a metal-only change avoids by not
rebuilding; a change file names cells, pins and taps of one layout and is
valid for that layout alone, for which equivalence, the scan shift and the
spare check are the evidence; the counter clear of a slice loses the
`DUPLICATE`, `STALE` and `UNIMPLEMENTED` sticky bit of an event in the
cycle before, on an otherwise idle slice, in both revisions (review finding
M3, stated in the interface document, not changed by revision 0x02); scan
patterns of revision 0x01 do not apply to 0x02 and none are generated here;
under live traffic the patched released benches bound `CONFLICT` between two
counter reads, while the change's own benches check its edges exactly; the
changed top's spares leave one row position 55 um from a complete cluster
(reported, not judged on a changed layout); the spare check of a changed
layout checks a spare input's exact net only where the change file names an
output pin, and otherwise that it has left its tie (equivalence proves the
connections); the slice's control mutants
leave one survivor of 20 (the march clock gate held open) and the top's
draws two (slice 1's done flag raised a cycle early, and a bank's capture
gate held open), none of which changes what the ports show
(`runs/mutants.rst`), while the top's mutants 8 and 96 are proved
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
- `doc/scan.rst`, `doc/bist.rst`, `doc/spares.rst` and `doc/spares_eco.rst`:
  the scan pin map, the BIST map, and the spare maps of the released and the
  changed layouts.
- `doc/eco.rst`: the metal-only ECO stage, its change files and layers.
- `doc/budgets.rst`: the slice's partition budgets and the flat slack at
  each port group.
- `doc/handoff.rst`: the hand-off views, their make targets and layout run.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the revision 0x02 benches on the patched and on the
released RTL (`make eco-bench`) with the lock, design, bench and coverage
checks of both change configurations, synthesis and the flow through global placement of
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
netlists, `make engine`), each with its bad case. Beside them it makes the
metal-only change of revision 0x02 on the released databases and signs it off
(`make change-signoff`): the change's benches, the ECO stage, GDS and views of
both levels, the stage's scan shift and bad change files, the spare check of
the changed layouts with its bad cases and map, the whole sign-off of both
change configurations, the frozen counts named (`make eco-nets`), flat
timing, the slack of every changed path, the flat drop, the engine runs and
the hand-off views of the changed levels, and at the end the power before
and after (`make eco-power`). The targets are listed in `doc/eco.rst`.
The generated sections of `doc/budgets.rst` and `doc/bist.rst` and the spare
maps are written under `build/docs`, so that a run leaves the checkout as it
was, and `make docs` takes them into `doc/`. `make buffer-groups` counts the
top's repair buffers by the nets that they sit on. `make model` runs the
protocol models. None of these runs in CI. Build results go to `build/`,
which should be a link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, Yosys and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
